# ==============================================================================
# scan_stitch.tcl : eight scan chains ordered by placement
# ==============================================================================

# The register-domain flops close the last chain, so that only one chain
# crosses between the clock trees

set scan_chains 8
set scan_bands  16
set scan_flop_pattern {^sky130_fd_sc_hd__s(e?)df[a-z]+_[0-9]+$}

# Port that a clock pin is driven from, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set next $term; break }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

# Buffer of its own at a scan port, made when the port has none. The port
# stays on the buffer's outer side.
proc port_buffer {bterm} {
  global block
  set name  [$bterm getName]
  set net   [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set outer [expr {$input ? "A" : "X"}]
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set term [lindex $terms 0]
    if {[string match *buf* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq $outer} {
      return [$term getInst]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${name}_port]
  set inner [odb::dbNet_create $block ${name}_inner]
  if {$input} {
    foreach term $terms {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm X] connect $inner
    [$buffer findITerm A] connect $net
  }
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set band_height [expr {double([$die dy]) / $scan_bands}]

# ------------------------------------------------------------------------------
# Flops by clock and position
# ------------------------------------------------------------------------------

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$die yMin]) / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  set entry [list $band $along [$inst getName] $inst]
  switch [clock_source [$inst findITerm CLK]] {
    clk     { lappend core_flops $entry }
    reg_clk { lappend register_flops $entry }
    default { error "scan: no clock port found for [$inst getName]" }
  }
}
set core_flops     [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $core_flops]]]
set register_flops [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $register_flops]]]
set order [concat $core_flops $register_flops]
set total [llength $order]
set length [expr {int(ceil(double($total) / $scan_chains))}]

# A chain must not end on a reset synchronizer's first stage
proc chain_end_ok {entry} {
  return [expr {![string match */stage1* [lindex $entry 2]]}]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set tied_nets {}
set claim [open $flow_build/scan_chains.tsv w]
puts $claim "chain\tflops\tfirst\tlast"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {$chain == $scan_chains - 1 ? $total : min($total, $start + $length)}]
  while {$stop < $total && ![chain_end_ok [lindex $order [expr {$stop - 1}]]]} { incr stop }
  set members [lrange $order $start [expr {$stop - 1}]]

  set previous [[[port_buffer [$block findBTerm scan_in_$chain]] findITerm X] getNet]
  foreach entry $members {
    set inst [lindex $entry 3]
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  set scan_out [[port_buffer [$block findBTerm scan_out_$chain]] findITerm A]
  lappend tied_nets [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  puts $claim "$chain\t[llength $members]\t[lindex $members 0 2]\t[lindex $members end 2]"
  puts [format "scan: chain %d, %d flops" $chain [llength $members]]
  set start $stop
}
close $claim

# The RTL ties the scan outputs low until stitching, so a tie cell left
# without loads goes
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match *conb* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
