# ==============================================================================
# views.tcl : hand-off Liberty, LEF and SDC of the final block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS)
file mkdir $views

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold at the top
define_corners $corner
read_liberty -corner $corner $approved_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $approved_dir/${sram_master}_TT_1p8V_25C.lib
read_db $flow_build/6_final.odb
read_spef $flow_build/spef/6_final/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# SDC of one mode
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $views/lsq_$::env(VIEW_MODE).sdc
  puts "views: $views/lsq_$::env(VIEW_MODE).sdc"
  exit
}

# ------------------------------------------------------------------------------
# Liberty and LEF
# ------------------------------------------------------------------------------

# The port's source latency stays out of the model, which carries the
# tree's own insertion delay
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lsq_$corner -cell_name lsq $views/lsq_$corner.lib
puts "views: $views/lsq_$corner.lib"

if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/lsq.lef
  puts "views: $views/lsq.lef"
}
