# ==============================================================================
# clock_report.tcl : insertion delay, skew and SRAM loads at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(REPORT_CORNER)
set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]

# One corner per OpenROAD run, as sign-off times them
define_corners $corner
read_liberty -corner $corner $approved_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $approved_dir/${sram_master}_TT_1p8V_25C.lib
read_db $flow_build/$stage.odb
read_spef $flow_build/spef/$stage/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set report [open $reports/clock_$corner.rpt w]
report_worst_slack -max

proc line {text} {
  global report
  puts $report $text
  puts "clock_report: $text"
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

set branches [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    foreach pin {clk0 clk1} {
      dict lappend branches "SRAM clock pins" [get_pins [$inst getName]/$pin]
    }
    continue
  }
  if {![data_register $inst]} continue
  lassign [clock_root [$inst findITerm CLK]] port gated
  if {$port eq "reg_clk"} {
    dict lappend branches "reg_clk registers" [get_pins [$inst getName]/CLK]
  } elseif {$port eq "clk"} {
    dict lappend branches [expr {$gated ? "core_clk gated registers" : "core_clk ungated registers"}] \
      [get_pins [$inst getName]/CLK]
  }
}

proc latency_figures {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

line "corner $corner, database $stage, extracted parasitics"
line [format "%-28s %6s %8s %8s %8s %8s" branch pins least mean greatest spread]
foreach branch {"core_clk ungated registers" "core_clk gated registers" "reg_clk registers" "SRAM clock pins"} {
  if {![dict exists $branches $branch]} { error "clock_report: no pins in branch $branch" }
  lassign [latency_figures [dict get $branches $branch]] count least mean greatest
  line [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $branch $count $least $mean $greatest [expr {$greatest - $least}]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that capture an input port or launch to an output port
set by_clock [dict create]
foreach inst [port_registers] {
  set port [lindex [clock_root [$inst findITerm CLK]] 0]
  if {$port ne ""} { dict lappend by_clock $port [get_pins [$inst getName]/CLK] }
}
line [format "%-28s %6s %8s %8s %8s %8s" "port registers" pins least mean greatest offset]
foreach port {clk reg_clk} {
  if {![dict exists $by_clock $port]} { error "clock_report: no port registers on $port" }
  lassign [latency_figures [dict get $by_clock $port]] count least mean greatest
  line [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" "on $port" $count $least $mean $greatest \
    [expr {max($greatest - $mean, $mean - $least)}]]
}

# ------------------------------------------------------------------------------
# Derate on the clock paths
# ------------------------------------------------------------------------------

# Slack with the SDC's 5% derate, and with the clock paths not derated,
# so that the difference is what the insertion delay costs through OCV
set side [expr {$corner eq $fast_corner ? "min" : "max"}]
set derated [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] $side] * 1e9}]
foreach edge {early late} {
  set_timing_derate -$edge -clock -cell_delay 1.0
  set_timing_derate -$edge -clock -net_delay 1.0
}
set underated [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] $side] * 1e9}]
line [format "worst %s slack %.3f ns with clock derate, %.3f ns without, OCV cost %.3f ns" \
  [expr {$side eq "max" ? "setup" : "hold"}] $derated $underated [expr {$underated - $derated}]]
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# SRAM read-data loads
# ------------------------------------------------------------------------------

line [format "%-40s %8s %8s %8s" "SRAM read-data pins" worst limit margin]
foreach entry [sram_worst_loads [sram_read_loads]] {
  lassign $entry inst pin worst
  line [format "%-40s %8.2f %8.2f %7.0f%%" "[$inst getName]/$pin" [expr {$worst * 1e3}] \
    [expr {$sram_load_limit * 1e3}] [expr {100 * (1 - $worst / $sram_load_limit)}]]
}

close $report
