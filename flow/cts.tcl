# ==============================================================================
# cts.tcl : clock trees, setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_3_detail_place.odb flow {slow fast}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports
file mkdir $reports

set clock_buffers [lmap drive {4 8 16} { set _ sky130_fd_sc_hd__clkbuf_$drive }]

proc clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own and clocks
# them far ahead of the flops. The SRAM pins are taken off the clock net here
# and given a buffer on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The root nets keep the default rule, because the tree's non-default rule
# stops later repair and global routing (ODB-0445, GRT-0183). Small leaf
# clusters keep the slew at the flops low at the slow corner.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none \
  -repair_clock_nets

# The tree's root sits at the centre of its sinks, and the port's driving
# cell (buf_4) cannot drive the wire to it. A clkbuf_16 beside each clock
# pin takes that wire.
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -buffer_name ${port}_root -net_name ${port}_root \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMax]) / $dbu + 12.0}]]
}

# The tree builder leaves the register tree's feed buffer beside that tree's
# root, so the clock root's net ran 1.4 mm to two tree roots 1.2 mm apart
# (slew 0.64 ns at the slow corner after routing, 0.75 ns after the ECO's
# reroute, in run R8). A feed buffer (a clock buffer that drives one clock
# buffer) on a port root's net moves to the net's rectilinear Steiner point,
# the median of its pins, so that the root's net and the feed's net each
# carry a part of the wire. The detailed placement below legalizes it.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc move_feed_buffers {port} {
  global block dbu
  set root [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set net [[$root findITerm X] getNet]
  set xs {}
  set ys {}
  set feeds {}
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
    set inst [$iterm getInst]
    if {$inst eq $root || ![clock_buffer $inst]} continue
    set below [[$inst findITerm X] getNet]
    set loads {}
    foreach load [$below getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] == 1 && [clock_buffer [lindex $loads 0]]} { lappend feeds $inst }
  }
  if {[llength $xs] < 3} return
  set x [median $xs]
  set y [median $ys]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      error "cts: the Steiner point of [$net getName] lies in [$macro getName]"
    }
  }
  foreach feed $feeds {
    lassign [$feed getLocation] fx fy
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    puts [format "cts: feed buffer %s moved from (%.0f, %.0f) to (%.0f, %.0f) um on %s" \
      [$feed getName] [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
  }
}

foreach port {clk reg_clk} { move_feed_buffers $port }

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM buffers
# ------------------------------------------------------------------------------

# Port at the root of a clock net, or nothing when a clock gate lies between
proc ungated_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![clock_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Leaf buffers of core_clk drive flop clock pins with no gate above them
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![clock_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated_root [[$inst findITerm A] getNet]] eq "clk"} { lappend leaf_buffers $inst }
}
puts "cts: [llength $leaf_buffers] ungated leaf buffers on core_clk"

# Each SRAM clock pin gets a clkbuf_8 beside it, driven from the parent net of
# the nearest leaf buffer, so that the macro sees the flops' insertion delay.
# The buffer sits 12 um off the macro edge, outside its hard halo.
set index 0
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set macro [[$iterm getInst] getBBox]
  set offset [expr {12 * $dbu}]
  set by [expr {$y <= ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - $offset : [$macro yMax] + $offset}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $x $by
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s, %.0f um from its leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[[$best findITerm A] getNet] getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Leaf repair
# ------------------------------------------------------------------------------

# The tree builder leaves some registers on its upper levels, a leaf
# buffer's delay ahead of the rest. Every net whose register pins are slower
# than leaf_slew_limit at the slow corner, and every leaf net below a clock
# gate, has its register sinks split into groups of at most leaf_group_size
# within leaf_group_span, each behind a new clock buffer, so that all gated
# flops stay at one depth. Repairing only the slow gated nets skewed the
# ports, and cloning the leaf drivers overloaded the gated root nets (Runs R1
# and S3: clean rebuild with the clock leaf repair, sections 1, 5 and 7).
set leaf_slew_limit 0.15
set leaf_group_size 8
set leaf_group_span [expr {40 * $dbu}]

proc clock_pin_of {inst} {
  # database names carry the netlist's escapes, which get_pins reads as such
  return [get_pins [$inst getName]/CLK]
}

proc register_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^sky130_fd_sc_hd__s?e?df} [[[$iterm getInst] getMaster] getName]]}]
}

# True when a clock gate lies above the net
proc below_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[clock_gate $driver]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc leaf_groups {sinks span size} {
  # greedy groups: the leftmost free sink and its nearest free neighbours
  set free [lsort -integer -index 1 [lmap iterm $sinks { list $iterm {*}[pin_center $iterm] }]]
  set groups {}
  while {[llength $free]} {
    lassign [lindex $free 0] seed sx sy
    set near {}
    foreach entry $free {
      lassign $entry iterm x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance <= $span} { lappend near [list $distance $entry] }
    }
    set group [lrange [lsort -integer -index 0 $near] 0 [expr {$size - 1}]]
    set members [lmap pair $group { lindex $pair 1 }]
    lappend groups $members
    set taken [lmap entry $members { lindex $entry 0 }]
    set free [lmap entry $free {
      if {[lindex $entry 0] in $taken} continue
      set entry
    }]
  }
  return $groups
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaf_index 0
set leaf_nets 0
set gated_leaf_nets 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[register_clock_pin $iterm]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || !([clock_buffer $driver] || [clock_gate $driver]) || ![llength $sinks]} continue
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [clock_pin_of [$iterm getInst]] slew_max_rise]
    if {$slew > $worst} { set worst $slew }
  }
  set gated [below_gate $net]
  if {$worst <= $leaf_slew_limit && !$gated} continue
  incr leaf_nets
  incr gated_leaf_nets $gated
  set groups [leaf_groups $sinks $leaf_group_span $leaf_group_size]
  foreach group $groups {
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    set pins [lmap entry $group { clock_pin_of [[lindex $entry 0] getInst] }]
    insert_buffer -load_pins $pins \
      -buffer_cell [expr {[llength $group] > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}] \
      -buffer_name clkleaf_$leaf_index -net_name clkleaf_$leaf_index -location [list $x $y]
    incr leaf_index
  }
  puts [format "cts: leaf repair on %s, %d register pins up to %.3f ns, %d new leaf buffers" \
    [$net getName] [llength $sinks] $worst [llength $groups]]
}
puts "cts: leaf repair added $leaf_index buffers on $leaf_nets nets, $gated_leaf_nets of them below clock gates"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance between branches
# ------------------------------------------------------------------------------

# The tree builder clocks the 80 clock gates from a tree of their own, which
# it does not balance against the flops' tree, and reg_clk's few hundred
# flops get a much shorter tree than core_clk's eight thousand. Each branch
# is brought to the latest one's mean insertion delay at the slow corner by
# clock buffers in series at its root, because the three are timed together.

# Registers of one branch: core_clk with no gate, core_clk behind a gate, reg_clk
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "reg_clk"} { return register }
      return [expr {$gated ? "gated" : "ungated"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[clock_gate $driver]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

set branch_pins [dict create ungated {} gated {} register {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} continue
  set branch [branch_of $inst]
  if {$branch ne ""} { dict lappend branch_pins $branch [get_pins [$inst getName]/CLK] }
}

proc mean_latency {branch} {
  global branch_pins
  set total 0.0
  set pins [dict get $branch_pins $branch]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Input pins below the port's root buffer that feed the branch. The tree
# builder names the flops' tree clk_regs.
proc branch_roots {branch} {
  global block
  set port [$block findBTerm [expr {$branch eq "register" ? "reg_clk" : "clk"}]]
  set root [[lindex [[$port getNet] getITerms] 0] getInst]
  set pins {}
  set location {}
  foreach iterm [[output_net $root] getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [output_net [$iterm getInst]]
    set flops_tree [expr {$below ne "NULL" && [string match *clk_regs* [$below getName]]}]
    if {$branch eq "register" || ($branch eq "ungated") == $flops_tree} {
      lappend pins $iterm
      set location [[$iterm getInst] getLocation]
    }
  }
  if {![llength $pins]} { error "cts: no root pin for the $branch branch" }
  return [list $pins $location]
}

proc delay_branch {branch target} {
  global block
  lassign [branch_roots $branch] loads location
  lassign $location x y
  set names [lmap iterm $loads {
    string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  puts "cts: $branch branch starts at $names"
  set latency [mean_latency $branch]
  for {set step 0} {$latency < $target && $step < 24} {incr step} {
    set before $latency
    set buffer_name ${branch}_delay_$step
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $names] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron] - 3.0 * ($step + 1)}]]
    estimate_parasitics -placement
    set latency [mean_latency $branch]
    # keep the chain length whose mean lies nearer the target
    if {$latency > $target && $latency - $target > $target - $before} {
      set buffer ""
      foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      set output [[$buffer findITerm X] getNet]
      set input  [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      set latency [mean_latency $branch]
      break
    }
  }
  puts [format "cts: %-8s branch %2d delay buffers, mean insertion delay %.3f ns for %.3f ns" \
    $branch $step $latency $target]
}

foreach branch {ungated gated register} {
  puts [format "cts: %-8s branch %5d flops, mean insertion delay %.3f ns" \
    $branch [llength [dict get $branch_pins $branch]] [mean_latency $branch]]
}
set core_branches [lsort -real -index 1 [list \
  [list ungated [mean_latency ungated]] [list gated [mean_latency gated]]]]
lassign [lindex $core_branches 1] late_branch target
delay_branch [lindex $core_branches 0 0] $target
delay_branch register $target

# ------------------------------------------------------------------------------
# Port register balance
# ------------------------------------------------------------------------------

# Port skew is judged against the mean clock arrival of the port registers.
# A leaf net whose core_clk port registers arrive over port_early below that
# mean gets a clock buffer ahead of its registers: a clkbuf_8 for more than
# eight, else a clkbuf_4 (a clkbuf_2 there gave 309 ps of slew in run R5).
# On run R10 the extracted deviations from the mean were 1.52 times these
# placement estimates (correlation 0.93), so 0.26 ns here stands for the
# 0.40 ns on extraction at which the ECO balanced them until release 1.0.
set port_early 0.26
set port_pins {}
foreach inst [port_registers] {
  if {[lindex [clock_root [$inst findITerm CLK]] 0] ne "clk"} continue
  lappend port_pins [list $inst [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_pins { lindex $entry 1 }]] / max(1, [llength $port_pins])}]
set early_nets [dict create]
foreach entry $port_pins {
  lassign $entry inst arrival
  if {$arrival < $port_mean - $port_early} {
    set net [[$inst findITerm CLK] getNet]
    dict set early_nets [$net getName] $net
  }
}
set skew_buffers 0
foreach {name net} $early_nets {
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [register_clock_pin $iterm]} {
      lappend pins [clock_pin_of [$iterm getInst]]
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $pins]} continue
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
  set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
  insert_buffer -load_pins $pins \
    -buffer_cell [expr {[llength $pins] > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}] \
    -buffer_name port_skew_$skew_buffers -net_name port_skew_$skew_buffers -location [list $x $y]
  incr skew_buffers
}
estimate_parasitics -placement
set late_pins [lmap entry $port_pins { get_pins [[lindex $entry 0] getName]/CLK }]
set arrivals [lmap pin $late_pins { get_property $pin arrival_max_rise }]
puts [format "cts: %d core_clk port registers, mean clock arrival %.3f ns, %d early leaf nets delayed;\
  now %.3f to %.3f ns, mean %.3f ns" [llength $port_pins] $port_mean $skew_buffers \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again
source $func_sdc
unset_case_analysis [get_ports {test_mode scan_enable}]
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_corners cts_tree

repair_timing -setup -setup_margin 0.0 -repair_tns 100
estimate_parasitics -placement

set cell_area_before [rsz::design_area]
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
set hold_area [expr {[rsz::design_area] - $cell_area_before}]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach branch {ungated gated register} {
  puts [format "cts: %-8s branch mean insertion delay %.3f ns" $branch [mean_latency $branch]]
}
report_clock_skew
report_corners cts
puts [format "cts: hold repair added %.0f um2" [expr {$hold_area * 1e12}]]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/cts_paths.rpt

save_stage 4_1_cts
