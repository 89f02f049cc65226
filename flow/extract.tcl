# ==============================================================================
# extract.tcl : routed parasitics of one stage at each corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage $::env(EXTRACT_STAGE)
load_stage $flow_build/$stage.odb func

set spef_dir $flow_build/spef/$stage
file mkdir $spef_dir

# The kit's OpenRCX rules fitted to Calibre, with maximum RC at the slow
# corner and minimum at the fast one, as sign-off extracts. The rules fitted
# to the SPEF extractor give about half the capacitance. This runs as an
# OpenROAD process of its own because extraction drops the router's patches
# from the database in memory.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $spef_dir/$corner.spef
  puts "extract: $spef_dir/$corner.spef ($rc RC)"
}
