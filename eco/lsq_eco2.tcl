# ==============================================================================
# lsq_eco2.tcl : injection and clear requests follow both resets
# ==============================================================================

# Sourced by flow/eco.tcl on the first ECO's final database, after its
# snapshot of cells and nets. New cells are placed on their loads, and the
# round legalizes them with every other cell locked.

set eco_prefix eco2
source [file join [file dirname [info script]] eco_edit.tcl]

# The copy of a net, through its buffers, whose driver lies nearest a point
proc eco_nearest {net location} {
  lassign $location lx ly
  set best $net
  set distance -1
  foreach copy [eco_repeated $net] {
    set driver [eco_driver $copy]
    if {$driver eq "NULL"} continue
    lassign [pin_center [$driver getInst]] x y
    set length [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < 0 || $length < $distance} {
      set best $copy
      set distance $length
    }
  }
  return $best
}

# The net ahead of any buffers that drive a net
proc eco_unbuffered {net} {
  while {[eco_repeater [[eco_driver $net] getInst]]} {
    set net [eco_pin_net [[eco_driver $net] getInst] A]
  }
  return $net
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  eco_fail "[$inst getName] has no output"
}

proc eco_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
}

# Gates of a register's D cone, back to registers and ports
proc eco_cone {register} {
  set gates {}
  set nets [list [eco_pin_net $register D]]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set driver [eco_driver [lindex $nets $index]]
    if {$driver eq "NULL" || [eco_register [$driver getInst]]} continue
    set inst [$driver getInst]
    if {$inst in $gates} continue
    lappend gates $inst
    foreach iterm [eco_inputs $inst] {
      if {[$iterm getNet] ni $nets} { lappend nets [$iterm getNet] }
    }
  }
  return $gates
}

proc eco_master {inst pattern} {
  if {![string match sky130_fd_sc_hd__$pattern [[$inst getMaster] getName]]} {
    eco_fail "[$inst getName] is a [[$inst getMaster] getName], not the $pattern that the change expects"
  }
}

# ------------------------------------------------------------------------------
# Reset signals
# ------------------------------------------------------------------------------

set core_rst_n       [eco_net core_rst_n]
set reg_domain_rst_n [eco_net reg_domain_rst_n]
set reg_in_reset     [eco_net reg_in_reset]
set core_in_reset    [eco_net core_in_reset]
set reg_reset_state  [eco_net reg_reset_state]

# The register domain's synchronized reset, inverted, is the D net of
# reg_reset_state ahead of any hold buffer
set state [eco_inst reg_reset_state]
set reg_reset [eco_unbuffered [eco_pin_net $state D]]
set inverter [[eco_driver $reg_reset] getInst]
eco_master $inverter {*inv_*}
if {[eco_pin_net $inverter A] ni [eco_repeated $reg_domain_rst_n]} {
  eco_fail "[$inverter getName] does not invert reg_domain_rst_n"
}
puts "lsq_eco2: register-domain reset from [$reg_reset getName], driven by [$inverter getName]"

# ------------------------------------------------------------------------------
# Core domain: requests and their copies
# ------------------------------------------------------------------------------

# The pending injection is a NOR of reg_in_reset and the toggle compare, and
# takes the register domain's reset as well
set pending_gate [[eco_driver [eco_unbuffered [eco_net inject_pending]]] getInst]
eco_master $pending_gate nor2_*
set in_reset_pin ""
foreach iterm [eco_inputs $pending_gate] {
  if {[$iterm getNet] in [eco_repeated $reg_in_reset]} { set in_reset_pin $iterm }
}
if {$in_reset_pin eq ""} { eco_fail "[$pending_gate getName] does not read reg_in_reset" }
set request_off [eco_gate u_ecc_log/eco2_request_off or2_1 \
  [list A [$in_reset_pin getNet] B $reg_reset] X [pin_center $pending_gate]]
eco_move_pin $in_reset_pin $request_off

# The first ECO's clear request read reg_in_reset and the registered reset
# state, and now reads the register domain's reset alone
set no_clear [eco_inst u_ecc_log/eco1_no_clear]
foreach {pin source} [list A $reg_in_reset B $reg_reset_state] {
  set iterm [$no_clear findITerm $pin]
  if {[$iterm getNet] ni [eco_repeated $source]} {
    eco_fail "[$no_clear getName]/$pin does not read [$source getName]"
  }
  eco_move_pin $iterm $reg_reset
}

# clear_seen follows the clear toggle in every cycle
set seen [eco_inst u_ecc_log/clear_seen]
set at_seen [pin_center $seen]
set d [$seen findITerm D]
set old [$d getNet]
eco_move_pin $d [eco_nearest [eco_net clear_toggle] $at_seen]
set removed [eco_remove_unloaded [list [$old getName]]]
puts "lsq_eco2: clear_seen takes clear_toggle; [join $removed {, }] removed"

# inject_ack_toggle takes the toggle while either domain is in reset. Its D
# gate is a NOR of the compare and a reset term, which is a NAND of
# core_rst_n and the inverted reg_in_reset. The NAND reads reg_rst_n in
# place of the inverter, and the term selects the toggle in a new mux.
set ack_flop [eco_inst u_ecc_log/inject_ack_toggle]
set at_ack [pin_center $ack_flop]
set d [$ack_flop findITerm D]
set ack_gate [[eco_driver [eco_unbuffered [$d getNet]]] getInst]
eco_master $ack_gate nor2_*
set term ""
foreach iterm [eco_inputs $ack_gate] {
  set driver [[eco_driver [$iterm getNet]] getInst]
  if {![string match *nand2_* [[$driver getMaster] getName]]} continue
  if {[lsearch -exact [lmap pin [eco_inputs $driver] { expr {[$pin getNet] in [eco_repeated $core_rst_n]} }] 1] >= 0} {
    set term [$iterm getNet]
    set term_gate $driver
  }
}
if {$term eq ""} { eco_fail "[$ack_gate getName] has no reset term on core_rst_n" }
set term_loads [lmap iterm [$term getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
if {$term_loads ne [list $ack_gate]} { eco_fail "the reset term [$term getName] feeds more than [$ack_gate getName]" }
set in_reset_pin ""
foreach iterm [eco_inputs $term_gate] {
  set driver [[eco_driver [$iterm getNet]] getInst]
  if {[string match *inv_* [[$driver getMaster] getName]] && [eco_pin_net $driver A] in [eco_repeated $reg_in_reset]} {
    set in_reset_pin $iterm
  }
}
if {$in_reset_pin eq ""} { eco_fail "[$term_gate getName] does not read the inverted reg_in_reset" }
set inverted [[$in_reset_pin getNet] getName]
eco_move_pin $in_reset_pin [eco_nearest $reg_domain_rst_n $at_ack]
set removed [eco_remove_unloaded [list $inverted]]
set old [$d getNet]
$d disconnect
$d connect [eco_gate u_ecc_log/eco2_ack_next mux2_1 \
  [list A0 $old A1 [eco_nearest [eco_net inject_toggle] $at_ack] S $term] X $at_ack]
puts "lsq_eco2: [$term_gate getName] reads reg_rst_n; [join $removed {, }] removed"

# ------------------------------------------------------------------------------
# Register domain: toggles reset by this domain alone
# ------------------------------------------------------------------------------

# One gate of the toggles' D cones reads core_in_reset. It is the request
# reset, a NOR of core_in_reset and the inverted reg_rst_n, and its loads
# take reg_rst_n instead.
set toggles [list [eco_inst u_regs/inject_toggle] [eco_inst u_regs/clear_toggle]]
set cones [concat {*}[lmap flop $toggles { eco_cone $flop }]]
set reset_gates {}
foreach gate [lsort -unique $cones] {
  if {[eco_repeater $gate]} continue
  foreach iterm [eco_inputs $gate] {
    if {[$iterm getNet] in [eco_repeated $core_in_reset]} { lappend reset_gates $gate }
  }
}
set reset_gates [lsort -unique $reset_gates]
if {[llength $reset_gates] != 1} { eco_fail "[llength $reset_gates] gates of the toggles read core_in_reset" }
set reset_gate [lindex $reset_gates 0]
eco_master $reset_gate nor2_*
set rst_n ""
foreach iterm [eco_inputs $reset_gate] {
  if {[$iterm getNet] in [eco_repeated $core_in_reset]} continue
  set driver [[eco_driver [$iterm getNet]] getInst]
  eco_master $driver {*inv_*}
  set rst_n [eco_pin_net $driver A]
}
if {$rst_n ni [eco_repeated $reg_domain_rst_n]} { eco_fail "[$reset_gate getName] does not read reg_rst_n" }

set request_reset [[eco_output $reset_gate] getNet]
set loads [lmap iterm [$request_reset getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $loads {
  if {[$iterm getInst] ni $cones} { eco_fail "[$reset_gate getName] also feeds [[$iterm getInst] getName]" }
  eco_move_pin $iterm $rst_n
}
set removed [eco_remove_unloaded [list [$request_reset getName]]]
puts "lsq_eco2: [llength $loads] toggle pins take [$rst_n getName]; [join $removed {, }] removed"

# ------------------------------------------------------------------------------
# Register domain: INJECT reads the toggle compare alone
# ------------------------------------------------------------------------------

# INJECT bit 0 read the acknowledge through a NAND with the inverted
# core_in_reset. Its other input takes the acknowledge too, which makes it
# the inverter that the plain compare needs.
set ack [eco_net inject_ack_toggle]
set read_gates {}
foreach iterm [concat {*}[lmap net [eco_repeated $ack] { $net getITerms }]] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match u_regs/* [$inst getName]] || $inst in $cones} continue
  lappend read_gates $inst
}
if {[llength $read_gates] != 1} { eco_fail "[llength $read_gates] read gates of u_regs take inject_ack_toggle" }
set read_gate [lindex $read_gates 0]
eco_master $read_gate nand2_*
foreach iterm [eco_inputs $read_gate] {
  set net [$iterm getNet]
  if {$net in [eco_repeated $ack]} {
    set ack_copy $net
    continue
  }
  set mask_pin $iterm
}

# The other input must be core_in_reset through inverting or buffering cells
set net [$mask_pin getNet]
set inversions 0
for {set step 0} {$step < 8 && $net ni [eco_repeated $core_in_reset]} {incr step} {
  set driver [[eco_driver $net] getInst]
  if {[string match *inv_* [[$driver getMaster] getName]]} {
    incr inversions
  } elseif {![eco_repeater $driver]} {
    eco_fail "[$read_gate getName]/[[$mask_pin getMTerm] getName] is not core_in_reset"
  }
  set net [eco_pin_net $driver A]
}
if {$net ni [eco_repeated $core_in_reset] || $inversions % 2 != 1} {
  eco_fail "[$read_gate getName]/[[$mask_pin getMTerm] getName] is not the inverted core_in_reset"
}
eco_move_pin $mask_pin $ack_copy
puts "lsq_eco2: [$read_gate getName] reads [$ack_copy getName] on both inputs"

# The compare with the request is masked by the core domain's synchronized
# reset, which cancels a pending injection a cycle before the acknowledge
# follows
set compares [lmap iterm [[[eco_output $read_gate] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $compares] != 1} { eco_fail "[$read_gate getName] drives [llength $compares] gates" }
set compare [lindex $compares 0]
eco_master $compare {xnor2_*}
if {![llength [lmap iterm [eco_inputs $compare] {
  expr {[$iterm getNet] in [eco_repeated [eco_net inject_toggle]] ? $iterm : [continue]}
}]]} {
  eco_fail "[$compare getName] does not read inject_toggle"
}
set pending_read [[eco_output $compare] getNet]
set read_loads [lmap iterm [$pending_read getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set at_compare [pin_center $compare]
set inject_seen [eco_gate u_regs/eco2_inject_seen and2_1 \
  [list A $pending_read B [eco_nearest $core_rst_n $at_compare]] X $at_compare]
foreach iterm $read_loads {
  if {[$iterm getInst] in $cones} { eco_fail "the compare [$compare getName] also feeds the toggles" }
  eco_move_pin $iterm $inject_seen
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new gate stays beside the gate or register that it feeds, since its
# other nets are reset and toggle nets that span the block
eco_settle 0
