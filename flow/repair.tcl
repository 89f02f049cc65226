# ==============================================================================
# repair.tcl : electrical and setup repair at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_1_global_place.odb

# One tie cell per load. A single conb_1 otherwise drives the constant SRAM
# pins (web0, wmask0, the unused address and check bits) of a whole bank
# over millimetres of wire, at 5.28 ns of slew in run P4.
set tie_cell [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]
set tie_library [get_name [get_property $tie_cell library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# The tie cells get a site of room each side before every legalization,
# because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0 -repair_tns 100

# repair_timing can string dozens of rebuffer cells in series on a path that
# it cannot mend (46 buf_1 on one flush path in run P1). Every rebuffer cell fed
# by another single-fanout rebuffer cell goes, leaving the chain's head.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns

save_stage 3_2_repair
