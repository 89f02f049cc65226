# ==============================================================================
# report.tcl : placed timing, cell counts, utilization and picture
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_3_detail_place.odb func

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports
file mkdir $reports

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

set summary [open $reports/placed.tsv w]
puts $summary "figure\tvalue"

set endpoints [sta::endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $endpoints {
    set slack [sta::endpoint_slack $pin $name max]
    if {$slack > 1e29} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "report: %-8s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints at %s" \
    $name $worst $total $failing $slow_corner]
  puts $summary [format "wns_%s_ns\t%.3f\ntns_%s_ns\t%.3f\nfailing_%s\t%d" \
    $name $worst $name $total $name $failing]
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/placed_electrical.rpt

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set units [dict create]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set path [split [$inst getName] /]
    dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "(top and repair)"}]
  }
}

set core_area 0.0
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % $count}]]
  set core_area [expr {$core_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($core_area) / 2 / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "report: %d placed cells, %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cells $cell_area $tap_area $macro_area]
puts [format "report: utilization %.1f%% of the L core (%.0f um2), cells, taps and macros" \
  $utilization $core_area]
dict for {unit count} $units {
  puts [format "report:   %-28s %6d" $unit $count]
  puts $summary "cells_$unit\t$count"
}
puts $summary [format "placed_cells\t%d\ncell_area_um2\t%.0f\ntap_area_um2\t%.0f\nmacro_area_um2\t%.0f\ncore_area_um2\t%.0f\nutilization_pct\t%.1f" \
  $cells $cell_area $tap_area $macro_area $core_area $utilization]
close $summary

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

write_verilog $flow_build/3_3_detail_place.v
write_def $flow_build/3_3_detail_place.def
set lefs [join [list $platform_dir/lef/sky130_fd_sc_hd.tlef $approved_dir/sky130_fd_sc_hd_approved.lef \
  $approved_dir/$sram_master.lef] ,]
exec klayout -zz -r $lsq_root/flow/picture.py -rd layout=$flow_build/3_3_detail_place.def \
  -rd lefs=$lefs -rd png=$reports/placed.png >@ stdout 2>@ stderr
