# ==============================================================================
# detail_route.tcl : detailed routing on met1 to met4, and fill
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $flow_build/5_1_global_route.odb flow {slow fast}

set reports $flow_build/reports
file mkdir $reports

if {![grt::have_routes]} { error "detail_route: the database holds no global routes" }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay on met1 to met4 by set_routing_layers. The router stops after
# 40 iterations, and a layout that still has violations then ends the stage.
set route_args [list \
  -droute_end_iter 40 \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]

set antenna_violations [route_with_antenna_repair $route_args $reports/route_antennas.rpt]

set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers violations, $antenna_violations antenna nets"
if {$markers > 0} { error "detail_route: $markers routing violations left" }

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap first, then plain fill in the gaps that remain
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

save_stage 5_2_detail_route
