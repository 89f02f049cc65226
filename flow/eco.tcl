# ==============================================================================
# eco.tcl : incremental repair round on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set eco_from  $::env(ECO_FROM)
set eco_to    $::env(ECO_TO)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : ""}]
load_stage $flow_build/$eco_from.odb flow {slow fast}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_build/reports
file mkdir $reports $flow_build/logs

# ------------------------------------------------------------------------------
# Misses on extraction
# ------------------------------------------------------------------------------

exec env EXTRACT_STAGE=$eco_from [info nameofexecutable] -exit -no_init \
  -threads [thread_count] $lsq_root/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner [sta::scenes] {
  read_spef -corner $corner $flow_build/spef/$eco_from/$corner.spef
}
source $func_sdc
unset_case_analysis [get_ports {test_mode scan_enable}]

# Targets of the round, in ns: the setup margin at ss_100C_1v60 and the
# hold margin at ff_n40C_1v95 that sign-off must keep, 10 ps apart from the
# flow's extraction, and 90% of the slew limit. A change of function on a
# signed-off block sets a higher share (ECO_SLEW_SHARE), so that its round
# leaves alone the nets that the base left under it.
set setup_target 0.170
set hold_target  0.030
set slew_limit   0.75
set slew_share   [expr {[info exists ::env(ECO_SLEW_SHARE)] ? $::env(ECO_SLEW_SHARE) : 0.9}]
set slew_target  [expr {$slew_share * $slew_limit}]
set sram_share   0.9

proc worst_slack {corner side} {
  return [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
}

proc misses {stage} {
  global slow_corner fast_corner setup_target hold_target
  report_corners $stage
  set setup [worst_slack $slow_corner max]
  set hold [worst_slack $fast_corner min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set antennas [check_antennas]
  puts [format "eco: %s setup %.3f ns (target %.3f), hold %.3f ns (target %.3f), %d slew pins,\
    %d capacitance pins, %d antenna nets" $stage $setup $setup_target $hold $hold_target \
    $slew $capacitance $antennas]
  return [expr {($setup < $setup_target) + ($hold < $hold_target) + $slew + $capacitance + $antennas}]
}

# The second round sizes for setup only when the first round's sizing gained
# on the new extraction. A change of function that keeps every start cell
# as it was sets ECO_SIZING to 0, and its rounds size nothing.
set sizing [expr {[info exists ::env(ECO_SIZING)] ? $::env(ECO_SIZING) : 1}]
if {$sizing && $eco_round == 2 && [info exists ::env(ECO_FIRST_SETUP)]} {
  set gain [expr {[worst_slack $slow_corner max] - $::env(ECO_FIRST_SETUP)}]
  if {$gain < 0.001} {
    set sizing 0
    puts [format "eco: the first round's sizing gained %.3f ns, so this round leaves setup" $gain]
  }
}
set first_setup [worst_slack $slow_corner max]

report_check_types -max_slew -max_capacitance -violators > $reports/${eco_from}_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/${eco_from}_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes $fast_corner > $reports/${eco_from}_hold.rpt

set port_slews [lsort -real -decreasing -index 1 [lmap port [get_ports -filter "direction == output"] {
  list [get_full_name $port] [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}]]
puts [format "eco: worst output port slew %.3f ns at %s" [lindex $port_slews 0 1] [lindex $port_slews 0 0]]

set sram_loads [sram_read_loads]
foreach entry [sram_worst_loads $sram_loads] {
  lassign $entry inst pin load
  puts [format "eco: %s/%s worst read-data load %.2f fF, %.0f%% of the limit" \
    [$inst getName] $pin [expr {$load * 1e3}] [expr {100 * $load / $sram_load_limit}]]
}

set missed [misses eco_before]
if {!$sizing && [worst_slack $slow_corner max] < $setup_target} { incr missed -1 }
if {$missed == 0 && $eco_patch eq ""} {
  puts "eco: nothing to repair"
  file copy -force $flow_build/$eco_from.odb $flow_build/$eco_to.odb
  exit
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# A net is changed when a pin joins or leaves it, or when the cell of one of
# its pins moves or changes master
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# New cells carry the round in their names
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]$eco_round

remove_fillers

set global_route_adjustments {met1 0.45 met2 0.30 met3 0.10 met4 0.10}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} { dict set before_nets [$net getName] [net_signature $net] }
}

# ------------------------------------------------------------------------------
# Change of function
# ------------------------------------------------------------------------------

if {$eco_patch ne ""} {
  source $eco_patch
  report_corners eco_patched
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Timing is repaired first, while every net has extracted parasitics. Setup
# repair only sizes cells and swaps pins, so that it makes no net without
# them, and hold repair puts its buffers beside the loads.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
if {$sizing && [worst_slack $slow_corner max] < $setup_target} {
  repair_timing -setup -setup_margin [expr {$setup_target + 0.02}] -sequence "sizeup,swap" -repair_tns 100
}
if {[worst_slack $fast_corner min] < $hold_target} {
  repair_timing -hold -hold_margin [expr {$hold_target + 0.02}] -max_buffer_percent 2
}
report_corners eco_repaired

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

proc db_net_of {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} { return NULL }
  return [sta::sta_to_db_net $net]
}

# Pins that a report_check_types listing marks as violated
proc violator_pins {report} {
  set pins {}
  set listing [open $report]
  while {[gets $listing line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $listing
  return $pins
}

# Pins over a slew limit other than the SDC's; the SDC is read again after
proc pins_over_slew {limit report} {
  global func_sdc
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  source $func_sdc
  unset_case_analysis [get_ports {test_mode scan_enable}]
  return [violator_pins $report]
}

proc pins_over_capacitance {report} {
  report_check_types -max_capacitance -violators > $report
  return [violator_pins $report]
}

set electrical_nets [dict create]
foreach pin [concat [pins_over_slew $slew_target $reports/eco${eco_round}_slew.rpt] \
                    [pins_over_capacitance $reports/eco${eco_round}_capacitance.rpt]] {
  set net [db_net_of $pin]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set electrical_nets [$net getName] $net }
}

set sram_nets [dict create]
foreach entry $sram_loads {
  lassign $entry inst pin net load
  if {$load > $sram_share * $sram_load_limit} { dict set sram_nets [$net getName] $net }
}
puts "eco: [dict size $electrical_nets] nets over [expr {round(100 * $slew_target / $slew_limit)}]% of the slew\
  limit or over their load, [dict size $sram_nets] SRAM read-data nets over\
  [expr {round(100 * $sram_share)}]% of the load limit"

# New buffers keep 20 um from every macro and 30 um inside the core's L
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {20 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set core_box [$block getCoreArea]
set edge_margin [expr {30 * $dbu}]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

proc placeable {x y} {
  global macro_boxes core_box edge_margin notch_x0 notch_y0
  if {$x < [$core_box xMin] + $edge_margin || $x > [$core_box xMax] - $edge_margin} { return 0 }
  if {$y < [$core_box yMin] + $edge_margin || $y > [$core_box yMax] - $edge_margin} { return 0 }
  if {$x > $notch_x0 - $edge_margin && $y > $notch_y0 - $edge_margin} { return 0 }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# First placeable point among the fractions of the way from the source to
# the loads, in microns: on the straight line, then on either L-shaped
# route, whose corner lies clear of the macro between them; the source
# itself when none is
proc clear_point {sx sy lx ly fractions} {
  global dbu
  set dx [expr {$lx - $sx}]
  set dy [expr {$ly - $sy}]
  set length [expr {abs($dx) + abs($dy)}]
  foreach fraction $fractions {
    set along [expr {$fraction * $length}]
    set candidates [list [list [expr {$sx + $dx * $fraction}] [expr {$sy + $dy * $fraction}]]]
    if {$along <= abs($dx)} {
      lappend candidates [list [expr {$sx + ($dx < 0 ? -$along : $along)}] $sy]
    } else {
      lappend candidates [list $lx [expr {$sy + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]]
    }
    if {$along <= abs($dy)} {
      lappend candidates [list $sx [expr {$sy + ($dy < 0 ? -$along : $along)}]]
    } else {
      lappend candidates [list [expr {$sx + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}] $ly]
    }
    foreach point $candidates {
      lassign $point x y
      if {[placeable $x $y]} { return [list [expr {$x / $dbu}] [expr {$y / $dbu}]] }
    }
  }
  incr ::unplaced_buffers
  return [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
}
set unplaced_buffers 0

# Source point, driving cell, load points and load pins or ports of a net
proc net_ends {net} {
  set source {}
  set driver ""
  set points {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set source [pin_center $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend points [pin_center $iterm]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [pin_center $bterm]
    } else {
      lappend points [pin_center $bterm]
      lappend pins [get_ports [$bterm getName]]
    }
  }
  return [list $source $driver $points $pins]
}

# A buf_4 12 um off the macro edge at the read-data pin takes the loads
set sram_buffers 0
foreach {name net} $sram_nets {
  lassign [net_ends $net] source driver points pins
  if {$source eq "" || ![llength $pins]} continue
  lassign $source x y
  set macro [$driver getBBox]
  set offset [expr {12 * $dbu}]
  set by [expr {$y <= ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - $offset : [$macro yMax] + $offset}]
  set buffer ${eco_tag}_sram_$sram_buffers
  insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name $buffer -net_name $buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($by) / $dbu}]]
  incr sram_buffers
}

# A net with loads over 200 um away gets a buf_8 on the way to them, one
# for every 400 um, and any other a buf_8 beside its driver. The buffers go
# in from the loads back towards the source, each taking the one after it.
set split 0
set driven 0
foreach {name net} $electrical_nets {
  lassign [net_ends $net] source driver points pins
  if {$source eq "" || ![llength $points]} continue
  lassign $source sx sy
  set lx 0.0
  set ly 0.0
  set far 0
  foreach point $points {
    lassign $point x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
    set far [expr {max($far, abs($x - $sx) + abs($y - $sy))}]
  }
  set lx [expr {$lx / [llength $points]}]
  set ly [expr {$ly / [llength $points]}]
  if {$far <= 200 * $dbu && $driver ne ""} {
    set buffer ${eco_tag}_drive_$driven
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name $buffer -net_name $buffer \
      -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
    incr driven
    continue
  }
  set sections [expr {max(2, int(ceil(double($far) / (400 * $dbu))))}]
  for {set step [expr {$sections - 1}]} {$step >= 1} {incr step -1} {
    set middle [expr {double($step) / $sections}]
    set spread [expr {0.5 / $sections}]
    set fractions [list $middle [expr {$middle - 0.2 * $spread}] [expr {$middle + 0.2 * $spread}] \
      [expr {$middle - 0.5 * $spread}] [expr {$middle + 0.5 * $spread}] [expr {$middle - $spread}] \
      [expr {$middle + $spread}]]
    set buffer ${eco_tag}_split_$split
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name $buffer -net_name $buffer \
      -location [clear_point $sx $sy $lx $ly $fractions]
    set pins [get_pins $buffer/A]
    incr split
  }
}
puts "eco: $sram_buffers SRAM read-data buffers, $split buffers on long nets ($unplaced_buffers of them at\
  the source, with no clear point on the way), $driven nets given a driving buffer"

# ------------------------------------------------------------------------------
# Legalization and global route
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed {}
set signal_nets 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  incr signal_nets
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
# Nets that the change removed count as changed too
dict for {name signature} $before_nets {
  if {[$block findNet $name] eq "NULL"} { lappend changed $name }
}
set changed_list [open $reports/eco${eco_round}_changed_nets.txt w]
puts $changed_list [join [lsort $changed] \n]
close $changed_list
puts "eco: [llength $changed] of $signal_nets signal nets changed and unrouted"

# Without -allow_congestion the router stops on any overflow (GRT-0116)
global_route -end_incremental
write_db $flow_build/${eco_to}_placed.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 at a pin of an untouched net that the
# new wires leave without access, and keeps no usable state after it. Each
# try runs in a process of its own, and the nets at such pins lose their
# wires too before the next.
set unrouted_file $reports/eco${eco_round}_unrouted_nets.txt
close [open $unrouted_file w]
set unrouted {}
for {set try 1} {$try <= 4} {incr try} {
  set log $flow_build/logs/${eco_to}_route_$try.log
  set status [catch {
    exec env ECO_ROUTE_FROM=${eco_to}_placed ECO_TO=$eco_to ECO_UNROUTED=$unrouted_file \
      [info nameofexecutable] -exit -no_init -threads [thread_count] $lsq_root/flow/eco_route.tcl \
      |& tee $log >@ stdout
  } message]
  if {!$status} break
  set listing [open $log]
  set text [read $listing]
  close $listing
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set nets {}
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin in the DRT-1231 message" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin in the DRT-1231 message" }
    lappend nets [[$iterm getNet] getName]
  }
  if {![llength $nets]} { error "eco: detailed route try $try failed without DRT-1231: $message" }
  puts "eco: detailed route try $try stopped with DRT-1231 on [join $nets {, }]; their wires go too"
  lappend unrouted {*}$nets
  set listing [open $unrouted_file w]
  puts $listing [join [lsort -unique $unrouted] \n]
  close $listing
}
if {$status} { error "eco: detailed route failed four times" }
puts "eco: routed in try $try, [llength [lsort -unique $unrouted]] untouched nets unrouted after DRT-1231"

# ------------------------------------------------------------------------------
# Change on untouched nets
# ------------------------------------------------------------------------------

exec env EXTRACT_STAGE=$eco_to [info nameofexecutable] -exit -no_init \
  -threads [thread_count] $lsq_root/flow/extract.tcl >@ stdout 2>@ stderr
exec [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}] $lsq_root/scripts/spef_compare.py \
  --before $flow_build/spef/$eco_from/$slow_corner.spef --after $flow_build/spef/$eco_to/$slow_corner.spef \
  --changed $reports/eco${eco_round}_changed_nets.txt --changed $unrouted_file >@ stdout 2>@ stderr
file delete $flow_build/${eco_to}_placed.odb

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------

# New nets had no extracted parasitics during this round's repair. A second
# round on the new extraction repairs what is still missed, or stops at
# once when nothing is.
if {$eco_round < 2} {
  set next ${eco_to}_round2
  exec env -u ECO_PATCH ECO_FROM=$eco_to ECO_TO=$next ECO_ROUND=2 ECO_FIRST_SETUP=$first_setup \
    [info nameofexecutable] -exit -no_init \
    -threads [thread_count] $lsq_root/flow/eco.tcl |& tee $flow_build/logs/$next.log >@ stdout
  file rename -force $flow_build/$next.odb $flow_build/$eco_to.odb
}
