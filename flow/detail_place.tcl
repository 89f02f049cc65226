# ==============================================================================
# detail_place.tcl : legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_2_repair.odb

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_detail_place
