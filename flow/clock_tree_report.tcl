# ==============================================================================
# clock_tree_report.tcl : clock paths stage by stage, and clock cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(REPORT_CORNER)
set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]

define_corners $corner
read_liberty -corner $corner $approved_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $approved_dir/${sram_master}_TT_1p8V_25C.lib
read_db $flow_build/$stage.odb
read_spef $flow_build/spef/$stage/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$flow_build/reports"}]
file mkdir $reports
set report [open $reports/clock_tree_$corner.rpt w]

proc line {text} {
  global report
  puts $report $text
  puts "clock_tree_report: $text"
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Clock cells by level
# ------------------------------------------------------------------------------

# Level 1 is the cell on the port's net. A clock gate counts as a level.
proc cell_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[clock_gate_cell $inst]} { return "clock gate" }
  if {[regexp {_root[0-9]*$} $name]}      { return "port root" }
  if {[regexp {_delay_[0-9]+$} $name]}    { return "balancing chain" }
  if {[regexp {^sram_clkbuf_} $name]}     { return "SRAM buffer" }
  if {[regexp {^clkleaf_} $name]}         { return "leaf repair" }
  if {[regexp {^port_skew_} $name]}       { return "port skew" }
  if {[regexp {^clkload} $name]}          { return "dummy load" }
  if {[regexp {^(core|gated|reg)_leaf_} $name]}                 { return "leaf" }
  if {[regexp {^(core|reg)_(mid|region|district)_} $name]}      { return "distribution" }
  if {[regexp {^(core|reg)_upper} $name]}                       { return "upper" }
  if {[regexp {u_cell_buffer[0-9]*$} $name]}                    { return "gate inverter" }
  if {[regexp {^(clkbuf|clkinv)_} $name] || [regexp {_clk|clknet} $name]} { return "tree builder" }
  return "other ($master)"
}

set levels [dict create]
set cells_out [open $reports/clock_cells_$corner.tsv w]
puts $cells_out "instance\tmaster\tx_um\ty_um\tlevel\trole\troot"
set wire_nets [open $reports/clock_nets_$corner.txt w]
foreach port {clk reg_clk} {
  set front [list [[$block findBTerm $port] getNet]]
  set level 0
  while {[llength $front]} {
    incr level
    set next {}
    foreach net $front {
      puts $wire_nets "[$net getName]\t$level\t$port"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {!([string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]] && $pin eq "A") &&
            !([clock_gate_cell $inst] && $pin eq "CLK") &&
            !([string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && $pin eq "A")} continue
        set output [output_of $inst]
        if {$output eq ""} continue
        lassign [$inst getLocation] x y
        set role [cell_role $inst]
        puts $cells_out [join [list [$inst getName] [[$inst getMaster] getName] \
          [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] $level $role $port] \t]
        dict incr levels [list $port $level $role [[$inst getMaster] getName]]
        lappend next [$output getNet]
      }
    }
    set front $next
  }
}
close $cells_out
close $wire_nets

line "corner $corner, database $stage, extracted parasitics"
line [format "%-8s %5s  %-16s %-34s %6s" root level role master cells]
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key port level role master
  line [format "%-8s %5d  %-16s %-34s %6d" $port $level $role $master [dict get $levels $key]]
}

# ------------------------------------------------------------------------------
# Stage by stage
# ------------------------------------------------------------------------------

# Pins from the port to a sink, each with its arrival and slew; an input
# pin's increment is wire, an output pin's is the cell
proc clock_path {sink} {
  set pins [list $sink]
  set net [$sink getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[clock_gate_cell $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set pins [linsert $pins 0 $input]
    set pins [linsert $pins 1 $driver]
    set net [$input getNet]
  }
  return $pins
}

proc report_path {title sink} {
  global dbu
  line ""
  line $title
  line [format "%-62s %-26s %5s %8s %8s %8s %7s" pin master fanout arrival incr slew "x,y um"]
  set previous ""
  foreach iterm [clock_path $sink] {
    set pin [sta_pin $iterm]
    # Behind an odd count of inverters the port's rising edge arrives as a
    # fall, and the rise there comes from the port's falling edge
    set edge [expr {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    set slew [get_property $pin slew_max_$edge]
    set increment [expr {$previous eq "" ? $arrival : $arrival - $previous}]
    set previous $arrival
    set inst [$iterm getInst]
    set fanout ""
    if {[$iterm isOutputSignal]} { set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    lassign [pin_center $iterm] x y
    line [format "%-62s %-26s %5s %8.3f %8.3f %8.3f %7s" [get_full_name $pin] \
      [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $fanout $arrival $increment $slew \
      [format "%.0f,%.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  }
}

# Registers of core_clk with their clock arrival
set arrivals {}
foreach inst [$block getInsts] {
  if {![data_register $inst]} continue
  set clock [$inst findITerm CLK]
  if {[lindex [clock_root $clock] 0] ne "clk"} continue
  lappend arrivals [list $clock [get_property [sta_pin $clock] arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
set near_mean [lindex $arrivals 0]
foreach entry $arrivals {
  if {abs([lindex $entry 1] - $mean) < abs([lindex $near_mean 1] - $mean)} { set near_mean $entry }
}
line ""
line [format "core_clk registers %d, mean arrival %.3f ns" [llength $arrivals] $mean]
report_path "latest core_clk register" [lindex $arrivals end 0]
report_path "core_clk register nearest the mean" [lindex $near_mean 0]

# The worst setup path's capturing clock pin
set path ""
foreach candidate [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  if {[get_property $candidate slack] eq "INF"} continue
  if {[get_property [get_property $candidate endpoint] direction] ne "input"} continue
  if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
}
set endpoint [get_property $path endpoint]
set capture [[sta::sta_to_db_inst [$endpoint instance]] findITerm CLK]
report_path [format "capture clock of the worst setup path (%s, slack %.3f ns)" \
  [get_full_name $endpoint] [get_property $path slack]] $capture

close $report
