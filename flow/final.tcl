# ==============================================================================
# final.tcl : final database, netlist, DEF, GDS and routed report
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $flow_build/5_3_eco.odb func {slow fast}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
global_connect
write_db      $flow_build/6_final.odb
write_def     $flow_build/6_final.def
write_verilog $flow_build/6_final.v

set tech_lef  $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef  $approved_dir/sky130_fd_sc_hd_approved.lef
set sram_lef  $approved_dir/$sram_master.lef
set cell_gds  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds

exec klayout -zz -r $lsq_root/flow/stream.py \
  -rd lyt=$platform_dir/sky130hd.lyt \
  -rd lefs=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd routed_def=$flow_build/6_final.def \
  -rd gds_files=[join [list $cell_gds $sram_gds] ,] \
  -rd top=[$block getName] \
  -rd out=$flow_build/6_final.gds >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

exec env EXTRACT_STAGE=6_final [info nameofexecutable] -exit -no_init \
  -threads [thread_count] $lsq_root/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner [sta::scenes] {
  read_spef -corner $corner $flow_build/spef/6_final/$corner.spef
}
source $func_sdc

report_corners final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/final_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes $fast_corner \
  > $reports/final_hold.rpt

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
puts [format "final: %d cells, %.0f um2, hold buffers %.0f um2 (%.1f%%)" \
  $cells $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

exec klayout -zz -r $lsq_root/flow/picture.py -rd layout=$flow_build/6_final.def \
  -rd lefs=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd png=$reports/final.png >@ stdout 2>@ stderr
