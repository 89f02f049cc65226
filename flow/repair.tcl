# ==============================================================================
# repair.tcl : electrical and setup repair at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_1_global_place.odb

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# The tie cells get a site of room each side before every legalisation,
# because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0 -repair_tns 100

report_worst_slack -max
report_tns

save_stage 3_2_repair
