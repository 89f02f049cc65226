# ==============================================================================
# cts_floor.tcl : clock trees built for the floor, setup and hold repair
#
# Not part of the build: the block handed over is clocked by flow/cts.tcl.
# This stage replaces it when copied over flow/cts.tcl; its global route
# must then read the functional SDC again after the first routed estimate
# (as in commit 6cc27a9), since the port budgets count from the register
# nearest the mean clock arrival. Its runs and their misses are in the run
# records (R20 to R23, C5 to C17).
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/3_3_detail_place.odb flow {slow fast}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Tree shape
# ------------------------------------------------------------------------------

# Every register sees an even count of inverters from its port. Below the
# upper levels an ungated register has four (district, region, mid, leaf)
# and a gated one the entry's clock gate, its inverter and a leaf, the gate
# standing for two light inverters. Group sizes and load limits (pins and
# wire, in pF) are derived in the specification, clock tree section. The
# wire is met3 at the slow corner as global routing scales it.
set wire_cap      0.00026
set leaf_size     24
set leaf_load     0.090
set mid_size      6
set mid_load      0.200
set region_size   6
set region_load   0.200
set district_size 4
set district_load 0.200
set upper_size    4
set upper_load    0.300

set input_caps [dict create clkbuf_4 0.0021 clkbuf_8 0.0039 clkbuf_16 0.0075 \
  clkinv_4 0.0103 clkinv_8 0.0204 clkinv_16 0.0383 \
  sdlclkp_4 0.0040 register 0.0018 sram 0.0069]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc iterm_point {iterm} {
  lassign [pin_center $iterm] x y
  return [list [um $x] [um $y]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
  return [list $x $y]
}

# Pins and wire of a group of items, each a list of object, x and y in um,
# and input cap, driven from their centroid. The wire is the bounding box's
# half perimeter scaled to a Steiner tree by the usual net-degree factor.
proc group_load {items} {
  global wire_cap
  lassign [centroid $items] cx cy
  set xs [concat $cx [lmap item $items { lindex $item 1 }]]
  set ys [concat $cy [lmap item $items { lindex $item 2 }]]
  set pins [llength $xs]
  set factor [expr {$pins > 3 ? 1.0 + 0.091 * pow($pins - 3, 0.806) : 1.0}]
  set wire [expr {$factor * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set load [expr {$wire_cap * $wire}]
  foreach item $items { set load [expr {$load + [lindex $item 3]}] }
  return $load
}

# Macros with a 10 um margin, and the notch, keep buffers out. A point
# inside one moves to the nearest outside edge.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - 10}] [expr {[um [$box yMin]] - 10}] \
    [expr {[um [$box xMax]] + 10}] [expr {[um [$box yMax]] + 10}]]
}
lappend keepouts [lmap value [notch_box] { expr {[um $value] - 10} }]

proc clear_point {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Recursive bisection at the median of the longer side, until a group holds
# at most size items within the load limit. Upper levels keep pairs whole,
# so that each level at least halves the count.
proc split_groups {items size limit {least 1}} {
  if {[llength $items] <= $least || ([llength $items] <= $size && [group_load $items] <= $limit)} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $limit $least] \
                 [split_groups [lrange $sorted $half end] $size $limit $least]]
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: [$inst getName] has no output"
}

proc input_iterm {inst} {
  return [expr {[clock_gate_cell $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

proc new_buffer {cell name x y} {
  global block dbu
  lassign [clear_point $x $y] x y
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The driver's output net is created, or emptied of its loads, and takes
# the given input pins. A net must not share its cell's name, since a
# reader of SPEF takes the net's node NAME:N for a pin of that cell (run
# R21 lost the parasitics of 1,301 clock nets so).
proc drive {driver loads} {
  global block
  set output [output_iterm $driver]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$driver getName]_net]
    $output connect $net
  }
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc item {inst cell} {
  global input_caps
  return [list $inst {*}[inst_point $inst] [dict get $input_caps $cell]]
}

# Leaf inverters for groups of sink pins, sized by their load. Gated leaves
# stop at clkinv_8, because one gate inverter drives all of an entry's.
proc build_leaves {sinks prefix} {
  global leaf_size leaf_load leaf_count input_caps sram_master
  set items [lmap iterm $sinks {
    set kind [expr {[[[$iterm getInst] getMaster] getName] eq $sram_master ? "sram" : "register"}]
    list $iterm {*}[iterm_point $iterm] [dict get $input_caps $kind]
  }]
  set leaves {}
  foreach group [split_groups $items $leaf_size $leaf_load] {
    set load [group_load $group]
    set cell [expr {$load > 0.045 && $prefix ne "gated" ? "clkinv_16" : ($load > 0.020 ? "clkinv_8" : "clkinv_4")}]
    lassign [centroid $group] x y
    set leaf [new_buffer $cell ${prefix}_leaf_$leaf_count $x $y]
    incr leaf_count
    dict lappend ::tiers ${prefix}_leaf $leaf
    drive $leaf [lmap item $group { lindex $item 0 }]
    lappend leaves [item $leaf $cell]
  }
  return $leaves
}

# One level of cells above the given items
proc build_level {items size limit cell prefix {least 1}} {
  set parents {}
  set index 0
  foreach group [split_groups $items $size $limit $least] {
    lassign [centroid $group] x y
    set parent [new_buffer $cell ${prefix}_$index $x $y]
    incr index
    dict lappend ::tiers $prefix $parent
    drive $parent [lmap item $group { input_iterm [lindex $item 0] }]
    foreach item $group { dict set ::parent_of [lindex $item 0] $parent }
    lappend parents [item $parent $cell]
  }
  return $parents
}

# Root inverter beside the port, driving the top cells
proc build_root {port tops} {
  global block
  set bterm [$block findBTerm $port]
  lassign [iterm_point $bterm] x y
  set root [new_buffer clkinv_16 ${port}_root $x [expr {$y + 12.0}]]
  dict lappend ::tiers ${port}_root $root
  drive $root [lmap top $tops { input_iterm [lindex $top 0] }]
  [input_iterm $root] connect [$bterm getNet]
  return [tcl::mathfunc::max {*}[lmap top $tops {
    expr {abs([lindex $top 1] - $x) + abs([lindex $top 2] - $y)}
  }]]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sinks [dict create clk {} reg_clk {} gates {} sram {}]
foreach port {clk reg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[data_register $inst] && $pin eq "CLK"} {
      dict lappend sinks $port $iterm
    } elseif {$port eq "clk" && [clock_gate_cell $inst] && $pin eq "CLK"} {
      dict lappend sinks gates $inst
    } elseif {$port eq "clk" && [[$inst getMaster] getName] eq $sram_master} {
      dict lappend sinks sram $iterm
    } else {
      error "cts: unexpected clock sink [$inst getName]/$pin on $port"
    }
  }
}
foreach kind {clk reg_clk gates sram} {
  puts [format "cts: %-8s %5d sinks" $kind [llength [dict get $sinks $kind]]]
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

set leaf_count 0
set tiers [dict create]
set parent_of [dict create]

# An entry's registers spread over a few hundred um, and the gate cannot
# drive that wire. Each gate moves beside an inverter at the centre of its
# leaves. Over gate_inverter_load the leaves are halved between two such
# inverters side by side, since one inverter left 71 leaf inputs at up to
# 0.945 ns of slew on sign-off's extraction (run R23) against the SDC's
# 0.75 ns.
set gate_inverter_load 0.300
set gates {}
foreach gate [dict get $sinks gates] {
  set gated [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set leaves [build_leaves $gated gated]
  lassign [centroid $leaves] x y
  set halves [list $leaves]
  if {[group_load $leaves] > $gate_inverter_load} {
    set halves [split_groups $leaves 1 1e9 [expr {([llength $leaves] + 1) / 2}]]
  }
  set buffers {}
  foreach half $halves {
    set buffer [new_buffer clkinv_16 [$gate getName]_buffer[llength $buffers] $x [expr {$y + 3.0 * [llength $buffers]}]]
    dict lappend tiers gate_buffer $buffer
    drive $buffer [lmap leaf $half { input_iterm [lindex $leaf 0] }]
    lappend buffers [input_iterm $buffer]
  }
  drive $gate $buffers
  lassign [clear_point [expr {$x - 6.0}] $y] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend gates [item $gate sdlclkp_4]
  dict lappend tiers gate $gate
}

# Registers and SRAM clock pins with no gate above them get four inverter
# levels where gated ones have the gate, its inverter and a leaf inverter
set leaves [build_leaves [concat [dict get $sinks clk] [dict get $sinks sram]] core]
set nodes [build_level $leaves $mid_size $mid_load clkinv_16 core_mid]
set regions [build_level $nodes $region_size $region_load clkinv_16 core_region]
set nodes [build_level $regions $district_size $district_load clkinv_16 core_district]

# Upper levels up to two top inverters, or one where that keeps the count
# of inverters from port to register even, with an inverter at the port
set nodes [concat $nodes $gates]
set upper_levels 0
while {[llength $nodes] > 2 || ([llength $nodes] == 2 && $upper_levels % 2 == 0)} {
  set nodes [build_level $nodes $upper_size $upper_load clkinv_16 core_upper$upper_levels 2]
  incr upper_levels
}
set reach [build_root clk $nodes]
puts [format "cts: core_clk %d upper levels, %d top inverters, reach %.0f um from the port" \
  $upper_levels [llength $nodes] $reach]

# ------------------------------------------------------------------------------
# reg_clk
# ------------------------------------------------------------------------------

# The register tree has core_clk's cell count from port to register. Its
# upper buffers stand beside those of core_clk's path to the region nearest
# its registers, so that its wires match core_clk's level for level.
set leaves [build_leaves [dict get $sinks reg_clk] reg]
set nodes [build_level $leaves $mid_size $mid_load clkinv_16 reg_mid]
set nodes [build_level $nodes 1000 1e9 clkinv_16 reg_region]
set nodes [build_level $nodes 1000 1e9 clkinv_16 reg_district]
lassign [lindex $nodes 0] reg_district x y
set nearest [lindex [lsort -real -index 0 [lmap region $regions {
  list [expr {abs([lindex $region 1] - $x) + abs([lindex $region 2] - $y)}] [lindex $region 0]
}]] 0 1]
set nearest [dict get $parent_of $nearest]
set child $reg_district
set guide $nearest
for {set index 0} {$index < $upper_levels} {incr index} {
  set guide [dict get $parent_of $guide]
  lassign [inst_point $guide] x y
  set buffer [new_buffer clkinv_16 reg_upper$index [expr {$x + 5.0}] $y]
  dict lappend tiers reg_upper$index $buffer
  drive $buffer [list [input_iterm $child]]
  set child $buffer
}
build_root reg_clk [list [item $child clkinv_16]]

global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Clock wires are estimated with met3 scaled as global routing scales it at
# the slow corner. The platform's plain met3 figure read every tree level
# 0.01 to 0.03 ns early against the global routes of run C6.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -corner $slow_corner -resistance [expr {1.567e-4 * 1.35}] -capacitance [expr {2.14962e-4 * 1.20}]
estimate_parasitics -placement

set branch_pins [dict create ungated {} gated {} register {} sram {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin {clk0 clk1} { dict lappend branch_pins sram [get_pins [$inst getName]/$pin] }
    continue
  }
  if {![data_register $inst]} continue
  lassign [clock_root [$inst findITerm CLK]] port gated
  set branch [expr {$port eq "reg_clk" ? "register" : ($gated ? "gated" : "ungated")}]
  dict lappend branch_pins $branch [get_pins [$inst getName]/CLK]
}

proc branch_figures {branch} {
  global branch_pins
  set values [lmap pin [dict get $branch_pins $branch] { get_property $pin arrival_max_rise }]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_branches {stage} {
  foreach branch {ungated gated register sram} {
    lassign [branch_figures $branch] count least mean greatest
    puts [format "cts: %-12s %-8s %5d pins, insertion delay %.3f to %.3f ns, mean %.3f ns" \
      $stage $branch $count $least $greatest $mean]
  }
}
proc branch_mean {branch} {
  return [lindex [branch_figures $branch] 2]
}

# Mean over every core_clk register, both branches together
proc core_mean {} {
  global branch_pins
  set ungated [llength [dict get $branch_pins ungated]]
  set gated [llength [dict get $branch_pins gated]]
  return [expr {([branch_mean ungated] * $ungated + [branch_mean gated] * $gated) / ($ungated + $gated)}]
}

report_branches tree

# ------------------------------------------------------------------------------
# Balance by sizing
# ------------------------------------------------------------------------------

# From the leaves up, the children of each node are matched to the latest
# of them, each taking the smallest size whose latency (from its input to
# the middle of its registers' range) does not pass that of the latest child
# at full size. Every size is timed
# for a whole level at once, since a new size leaves its nets without
# parasitics until they are estimated again. The slew limits bound how far a
# cell can be slowed, and only the leaves drive register pins.
set families [dict create \
  clkinv {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1} \
  clkbuf {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1} \
  sdlclkp {sdlclkp_4 sdlclkp_2 sdlclkp_1}]
set inner_slew 0.50
set leaf_slew  0.18

proc pin_arrival {inst iterm} {
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc output_slew {inst} {
  set pin [get_pins [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc family_of {inst} {
  return [lindex [split [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] _] 0]
}

proc set_size {inst step} {
  global families
  set sizes [dict get $families [family_of $inst]]
  set step [expr {min($step, [llength $sizes] - 1)}]
  set cell [lindex $sizes $step]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */sky130_fd_sc_hd__$cell] 0]
  dict set ::size_step $inst $step
}

proc size_step {inst} {
  return [expr {[dict exists $::size_step $inst] ? [dict get $::size_step $inst] : 0}]
}

# Tree cells below a node, and the register clock pins under it
proc children {inst} {
  set loads {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $::tree_cell $load]} { lappend loads $load }
  }
  return $loads
}

proc collect_sinks {inst} {
  if {[dict exists $::sinks_of $inst]} { return [dict get $::sinks_of $inst] }
  set pins {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    set load [$iterm getInst]
    if {[data_register $load] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$load getName]/CLK]
    }
  }
  foreach child [children $inst] { lappend pins {*}[collect_sinks $child] }
  dict set ::sinks_of $inst $pins
  return $pins
}

# Latency from a cell's input to the middle of its registers' range, since
# the spread of the whole tree is that of its worst subtree when siblings
# are centred on each other
proc latency {inst} {
  set pins [collect_sinks $inst]
  if {![llength $pins]} { return 0.0 }
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  return [expr {$middle - [pin_arrival $inst [input_iterm $inst]]}]
}

# Sizable cells standing for a child. A clock gate is sized itself, since
# its inverter carries the whole entry and has no room to slow down.
proc handles_of {child} {
  return [list $child]
}

proc balance_level {parents slew_limit} {
  set pairs {}
  foreach parent $parents {
    set below [children $parent]
    if {[llength $below] < 2} continue
    foreach child $below { lappend pairs $parent $child }
  }
  set base [dict create]
  foreach {parent child} $pairs {
    foreach handle [handles_of $child] { dict set base $handle [size_step $handle] }
  }
  set timed [dict create]
  for {set step 0} {$step < 5} {incr step} {
    dict for {handle first} $base { set_size $handle [expr {$first + $step}] }
    estimate_parasitics -placement
    foreach {parent child} $pairs {
      set slew [tcl::mathfunc::max {*}[lmap handle [handles_of $child] { output_slew $handle }]]
      dict set timed $child $step [list [latency $child] $slew]
    }
  }
  set target [dict create]
  foreach {parent child} $pairs {
    set full [lindex [dict get $timed $child 0] 0]
    if {![dict exists $target $parent] || $full > [dict get $target $parent]} {
      dict set target $parent $full
    }
  }
  set worst 0.0
  foreach {parent child} $pairs {
    set goal [dict get $target $parent]
    set best 0
    for {set step 1} {$step < 5} {incr step} {
      lassign [dict get $timed $child $step] delay slew
      if {$slew > $slew_limit || $delay > $goal + 0.005} break
      set best $step
    }
    foreach handle [handles_of $child] { set_size $handle [expr {[dict get $base $handle] + $best}] }
    set worst [expr {max($worst, $goal - [lindex [dict get $timed $child $best] 0])}]
  }
  estimate_parasitics -placement
  puts [format "cts: balanced %4d children of %3d nodes, largest shortfall %.3f ns" \
    [expr {[llength $pairs] / 2}] [llength $parents] $worst]
}

set tree_cell [dict create]
dict for {tier insts} $tiers {
  foreach inst $insts { dict set tree_cell $inst $tier }
}
set sinks_of [dict create]
set size_step [dict create]

proc tier_cells {args} {
  set insts {}
  foreach name $args {
    if {[dict exists $::tiers $name]} { lappend insts {*}[dict get $::tiers $name] }
  }
  return $insts
}

balance_level [tier_cells core_mid gate_buffer reg_mid] $leaf_slew
balance_level [tier_cells gate] $inner_slew
balance_level [tier_cells core_region reg_region] $inner_slew
balance_level [tier_cells core_district reg_district] $inner_slew
for {set index 0} {$index < $upper_levels} {incr index} {
  balance_level [tier_cells core_upper$index] $inner_slew
}
balance_level [tier_cells clk_root] $inner_slew
report_branches core_balanced

# The register tree's single chain from its root to its region is slowed
# from the top, each cell taking the smallest size that keeps the mean of
# reg_clk's registers at or before that of core_clk's

set goal [core_mean]
set chain_slew 0.45
set chain [tier_cells reg_district reg_region]
for {set index 0} {$index < $upper_levels} {incr index} {
  set chain [concat [tier_cells reg_upper$index] $chain]
}
foreach inst $chain {
  set best 0
  for {set step 1} {$step < 5} {incr step} {
    set_size $inst $step
    estimate_parasitics -placement
    if {[output_slew $inst] > $chain_slew || [branch_mean register] > $goal + 0.005} break
    set best $step
  }
  set_size $inst $best
  estimate_parasitics -placement
}
report_branches balanced

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Input budgets count from the mean register arrival, so an input register
# or SRAM clock pin that comes before that mean loses the difference, on top
# of the derate on both clock paths. Such pins of one leaf move behind one
# clkbuf at their centroid, which delays them by about 0.25 ns and keeps the
# inversion count.
set port_early 0.0
set mean [core_mean]
set input_pins {}
foreach inst [port_registers INPUT] {
  if {[lindex [clock_root [$inst findITerm CLK]] 0] eq "clk"} { lappend input_pins [$inst findITerm CLK] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend input_pins [$inst findITerm clk0] [$inst findITerm clk1] }
}
set early [dict create]
foreach iterm $input_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[get_property $pin arrival_max_rise] < $mean - $port_early} {
    dict lappend early [[$iterm getNet] getName] $iterm
  }
}
set port_buffers 0
dict for {net iterms} $early {
  set points [lmap iterm $iterms { list $iterm {*}[iterm_point $iterm] 0 }]
  lassign [clear_point {*}[centroid $points]] x y
  insert_buffer -load_pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -buffer_cell sky130_fd_sc_hd__[expr {[llength $iterms] > 4 ? "clkbuf_8" : "clkbuf_4"}] \
    -buffer_name port_skew_$port_buffers -net_name port_skew_$port_buffers -location [list $x $y]
  incr port_buffers
}
global_connect
estimate_parasitics -placement
set arrivals [lmap iterm $input_pins {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}]
puts [format "cts: %d input registers and SRAM clock pins, %d leaf nets delayed, now %.3f to %.3f ns for a mean of %.3f ns" \
  [llength $input_pins] $port_buffers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
report_branches ports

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

report_branches repaired
report_clock_skew
report_corners cts
puts [format "cts: hold repair added %.0f um2" [expr {$hold_area * 1e12}]]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/cts_paths.rpt

save_stage 4_1_cts
