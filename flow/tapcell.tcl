# ==============================================================================
# tapcell.tcl : well taps in the L rows
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_4_pdn.odb

# Rows are cut 10 um around each macro, matching its placement halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 10 -halo_width_y 10
global_connect

save_stage 2_5_tapcell
