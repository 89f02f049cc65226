# ==============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_6_scan.odb


# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# Synthesis buffers go, so that timing-driven placement and repair size the
# nets from their placed lengths
remove_buffers

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Density 0.5 keeps the logic compact between the macro rows, and one site
# of padding each side, as in every legalization, leaves the router room
# for pin access. The router's layer adjustments are set only before global
# routing, because the placer reads them too and inflates cells by half
# when they are set here.
set placement_density 0.50

global_placement -density $placement_density -timing_driven -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_stitch.tcl]

# Legal positions, so that the floorplan check judges the halos and the notch
# on real cell positions
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
