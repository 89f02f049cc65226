# ==============================================================================
# eco_route.tcl : detailed route, antennas and fill of an ECO round
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $flow_build/$::env(ECO_ROUTE_FROM).odb flow {slow}

set block   [ord::get_db_block]
set reports $flow_build/reports

# Nets that an earlier try left at a pin without access
set listing [open $::env(ECO_UNROUTED)]
set names [split [string trim [read $listing]] \n]
close $listing
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_route: [llength $names] more nets unrouted"

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
  }
  return $count
}
set diodes [diode_count]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list \
  -droute_end_iter 40 \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1]

set antenna_nets [route_with_antenna_repair $route_args $reports/eco_antennas.rpt]
set markers [drt::detailed_route_num_drvs]
puts "eco_route: $markers violations, $antenna_nets antenna nets, [expr {[diode_count] - $diodes}] diodes added"
if {$markers > 0} { error "eco_route: $markers routing violations left" }

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# decap_12 abutting an and2_0 on its right leaves a 0.16 um NPC notch
# against npc.2's 0.27 um (run S6), so the ECO's fill leaves it out
filler_placement {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

save_stage $::env(ECO_TO)
