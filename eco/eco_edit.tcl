# ==============================================================================
# eco_edit.tcl : netlist queries and edits shared by the ECO scripts
# ==============================================================================

# Sourced by an ECO script inside flow/eco.tcl's round, after eco_prefix is
# set to the name that the script's cells and messages carry

set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDbUnitsPerMicron]
set eco_cells {}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc eco_fail {message} {
  error "lsq_$::eco_prefix: $message"
}

# Names are given as in the RTL, and the database escapes their brackets
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Port nets keep their brackets
proc eco_net {name} {
  global eco_block
  set net [$eco_block findNet [eco_escaped $name]]
  if {$net eq "NULL"} { set net [$eco_block findNet $name] }
  if {$net eq "NULL"} { eco_fail "no net $name" }
  return $net
}

# Cells whose names begin with a prefix
proc eco_insts {prefix} {
  global eco_block
  set found {}
  foreach inst [$eco_block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} { lappend found $inst }
  }
  return $found
}

proc eco_inst {prefix} {
  set found [eco_insts $prefix]
  if {[llength $found] != 1} { eco_fail "$prefix names [llength $found] cells" }
  return [lindex $found 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc eco_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc eco_repeater {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { eco_fail "[$inst getName]/$pin is not connected" }
  return $net
}

# A net and every net that buffers repeat it
proc eco_repeated {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![eco_repeater $inst]} continue
      set out [eco_pin_net $inst X]
      if {$out ni $nets} { lappend nets $out }
    }
  }
  return $nets
}

# Net past the input buffer of a port
proc eco_port_net {port} {
  set net [eco_net $port]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [eco_repeater [[lindex $loads 0] getInst]]} {
    return [eco_pin_net [[lindex $loads 0] getInst] X]
  }
  return $net
}

# Net ahead of the output buffer of a port
proc eco_register_output {port} {
  set iterm [eco_driver [eco_net $port]]
  if {$iterm eq "NULL"} { eco_fail "$port has no driver" }
  set inst [$iterm getInst]
  return [expr {[eco_repeater $inst] ? [eco_pin_net $inst A] : [$iterm getNet]}]
}

proc eco_mean {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [pin_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# New gate on its own output net, placed at a point in database units. The
# net takes the cell's name less its prefix, since Verilog keeps the two apart.
proc eco_gate {name cell inputs output location} {
  global eco_block eco_cells
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} { eco_fail "no master $cell" }
  if {[$eco_block findInst $name] ne "NULL"} { eco_fail "cell $name exists already" }
  set inst [odb::dbInst_create $eco_block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net_name [string map [list ${::eco_prefix}_ ""] $name]
  if {[$eco_block findNet $net_name] ne "NULL"} { eco_fail "net $net_name exists already" }
  set net [odb::dbNet_create $eco_block $net_name]
  [$inst findITerm $output] connect $net
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $net
}

# A two-input mux between a register's D net and a new value
proc eco_mux {name register select value} {
  set d [$register findITerm D]
  set old [$d getNet]
  $d disconnect
  set net [eco_gate $name mux2_1 [list A0 $old A1 $value S $select] X [pin_center $register]]
  $d connect $net
  return $net
}

proc eco_move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Gates left without a load, from the named nets back to registers. Returns
# the names of the removed cells.
proc eco_remove_unloaded {names} {
  global eco_block
  set removed {}
  while {[llength $names]} {
    set net [$eco_block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} continue
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        || [llength [$net getBTerms]]} continue
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [eco_register [$driver getInst]]} continue
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell moves to the mean of the cells and ports on its nets, four
# times over unless told otherwise, so that the new wires stay short. The
# round then legalizes them with every other cell locked.
proc eco_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend points [pin_center $other] }
    }
    foreach bterm [$net getBTerms] { lappend points [pin_center $bterm] }
  }
  return $points
}

proc eco_settle {{passes 4}} {
  global eco_cells
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $eco_cells {
      set points [eco_neighbours $inst]
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        lassign $point px py
        incr x $px
        incr y $py
      }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    }
  }
  global_connect
  puts "lsq_$::eco_prefix: [llength $eco_cells] cells added"
}
