# ==============================================================================
# lsq_eco1.tcl : first-error log patched into the signed-off block
# ==============================================================================

# Sourced by flow/eco.tcl after its snapshot of cells and nets, with the
# database loaded and the incremental global route open. New cells are placed
# on their loads, and the round legalizes them with every other cell locked.

set eco_prefix eco1
source [file join [file dirname [info script]] eco_edit.tcl]

# ------------------------------------------------------------------------------
# Error log signals
# ------------------------------------------------------------------------------

set records [eco_insts {u_ecc_log/last_error[}]
if {[llength $records] != 17} { eco_fail "[llength $records] record registers, 17 expected" }
set valid       [eco_inst {u_ecc_log/last_error[31]}]
set uncorrected [eco_inst {u_ecc_log/last_error[9]}]
set valid_q     [eco_pin_net $valid Q]
set held_ue     [eco_pin_net $uncorrected Q]

# The load pipe's uncorrectable bit, as the log takes it, is the one gate fed
# through one gate each by both pipes' bits
proc gates_after {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} { lappend gates [$load getInst] }
      }
    }
  }
  return [lsort -unique $gates]
}
set pick_gates [lmap gate [gates_after [eco_net {load_ecc_uncorrectable[0]}]] {
  expr {$gate in [gates_after [eco_net {load_ecc_uncorrectable[1]}]] ? $gate : [continue]}
}]
if {[llength $pick_gates] != 1} { eco_fail "[llength $pick_gates] gates pick the load pipe's uncorrectable bit" }
set load_pick [lindex [lmap iterm [[lindex $pick_gates 0] getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
}] 0]

set drain_event [eco_net drain_ecc_event]
set load_event  [eco_net load_event]
set clear_toggle [eco_net clear_toggle]
set clear_seen   [eco_net u_ecc_log/clear_seen]
set reg_in_reset [eco_net reg_in_reset]
set reg_entering [eco_net reg_reset_state]
set core_rst_n   [eco_net core_rst_n]

# The log's synchronous clear is the one gate of the unit on core_rst_n
set clear_gates [lmap iterm [$core_rst_n getITerms] {
  expr {[string match u_ecc_log/* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $clear_gates] != 1} { eco_fail "[llength $clear_gates] gates of u_ecc_log read core_rst_n" }
set clear_nets [eco_repeated [[[lindex $clear_gates 0] findITerm Y] getNet]]
set event_nets [concat [eco_repeated $drain_event] [eco_repeated $load_event]]

# Pins of a register's D cone on the clear, back to registers and events
proc clear_pins {register} {
  global clear_nets event_nets
  set pins {}
  set nets [list [eco_pin_net $register D]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set driver [eco_driver [lindex $nets $index]]
    if {$driver eq "NULL" || [eco_register [$driver getInst]]} continue
    foreach iterm [[$driver getInst] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      if {$net in $clear_nets} {
        lappend pins $iterm
      } elseif {$net ni $event_nets && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $pins
}

# Registers that a gate's output reaches through logic
proc registers_after {inst} {
  set found {}
  set nets [list [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[eco_register $load]} {
        lappend found $load
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} { lappend nets [$out getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

set record_clear_pins {}
foreach register $records {
  set pins [clear_pins $register]
  if {[llength $pins] != 1} { eco_fail "[$register getName] has [llength $pins] clear inputs, 1 expected" }
  set gate [[lindex $pins 0] getInst]
  foreach load [registers_after $gate] {
    if {$load ni $records} { eco_fail "[$gate getName] on the record's clear also feeds [$load getName]" }
  }
  lappend record_clear_pins [lindex $pins 0]
}
puts "lsq_eco1: [llength $records] record registers, clear pins\
  [join [lmap iterm $record_clear_pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] {, }]"

# ------------------------------------------------------------------------------
# Clear and event terms
# ------------------------------------------------------------------------------

set at_log [eco_mean $records]

# The copy of a net that a buffer of the log drives nearest to the record,
# since the pipes' own nets run far from it
proc eco_local {net} {
  global at_log
  lassign $at_log lx ly
  set best $net
  set distance -1
  foreach copy [eco_repeated $net] {
    set driver [eco_driver $copy]
    if {$driver eq "NULL" || ![string match u_ecc_log/* [[$driver getInst] getName]]} continue
    lassign [pin_center [$driver getInst]] x y
    set length [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < 0 || $length < $distance} {
      set best $copy
      set distance $length
    }
  }
  return $best
}
set drain_event [eco_local $drain_event]
set load_event  [eco_local $load_event]
set drain_ue    [eco_local [eco_net drain_ecc_uncorrectable]]
set load_ue     [eco_local $load_pick]
puts "lsq_eco1: events from [join [lmap net [list $drain_event $drain_ue $load_event $load_ue] { $net getName }] {, }]"

# The clear request is also masked by the register domain's own reset state,
# which rises in the cycle that its reset returns the toggle to zero
set toggle_seen [eco_gate u_ecc_log/eco1_toggle_seen xnor2_2 [list A $clear_toggle B $clear_seen] Y $at_log]
set no_clear    [eco_gate u_ecc_log/eco1_no_clear or3_4 [list A $reg_in_reset B $reg_entering C $toggle_seen] X $at_log]
set clear_taken [eco_gate u_ecc_log/eco1_clear_taken and2b_4 [list A_N $no_clear B $core_rst_n] X $at_log]
set running     [eco_gate u_ecc_log/eco1_running and2_2 [list A $no_clear B $core_rst_n] X $at_log]
set error_found [eco_gate u_ecc_log/eco1_error_found or2_1 [list A $drain_event B $load_event] X $at_log]

# The synchronous clear of every count and record register takes the new
# request, and the old request's gates are removed
set clear_gate [lindex $clear_gates 0]
if {![string match sky130_fd_sc_hd__o21ai_* [[$clear_gate getMaster] getName]]
    || [[$clear_gate findITerm B1] getNet] ne $core_rst_n} {
  eco_fail "[$clear_gate getName] is not the o21ai on core_rst_n that the change expects"
}
set old_request [lmap pin {A1 A2} { [[$clear_gate findITerm $pin] getNet] getName }]
foreach pin {A1 A2} {
  eco_move_pin [$clear_gate findITerm $pin] $no_clear
}
set removed [eco_remove_unloaded $old_request]
puts "lsq_eco1: the old clear request's cells [join $removed {, }] removed"

set load_detected  [eco_gate u_ecc_log/eco1_load_detected and2_1 [list A $load_event B $load_ue] X $at_log]
set load_corrected [eco_gate u_ecc_log/eco1_load_corrected and2b_1 [list A_N $load_detected B $load_event] X $at_log]
set drain_detected [eco_gate u_ecc_log/eco1_drain_detected and2_1 [list A $drain_event B $drain_ue] X $at_log]
set drain_corrected [eco_gate u_ecc_log/eco1_drain_corrected and2b_1 [list A_N $drain_ue B $drain_event] X $at_log]
set new_ue         [eco_gate u_ecc_log/eco1_new_ue or2_1 [list A $drain_detected B $load_detected] X $at_log]

# ------------------------------------------------------------------------------
# Record: first error kept, an uncorrectable one replaces a corrected one
# ------------------------------------------------------------------------------

# A clear with an error in its cycle logs that error, so the record's clear
# holds only without one
set found_or_no_clear [eco_gate u_ecc_log/eco1_found_or_no_clear or2_1 [list A $error_found B $no_clear] X $at_log]
set record_clear [eco_gate u_ecc_log/eco1_record_clear nand2_4 [list A $core_rst_n B $found_or_no_clear] Y $at_log]
foreach iterm $record_clear_pins {
  eco_move_pin $iterm $record_clear
}

set not_replaced [eco_gate u_ecc_log/eco1_not_replaced or2b_1 [list A $held_ue B_N $new_ue] X $at_log]
set found_held   [eco_gate u_ecc_log/eco1_found_held and3_1 [list A $running B $error_found C $valid_q] X $at_log]
set record_keep  [eco_gate u_ecc_log/eco1_record_keep and2_4 [list A $found_held B $not_replaced] X $at_log]
foreach register $records {
  set bit [regsub {^.*last_error\\?\[(\d+)\\?\].*$} [$register getName] {\1}]
  eco_mux u_ecc_log/eco1_keep_$bit $register $record_keep [eco_pin_net $register Q]
}

# ------------------------------------------------------------------------------
# Bit 30: an error lost or replaced since the clear
# ------------------------------------------------------------------------------

set lost_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
set lost_name   [eco_escaped {u_ecc_log/last_error[30]$_SDFF_PN0_}]
if {[$eco_block findInst $lost_name] ne "NULL"} { eco_fail "$lost_name exists already" }
set lost [odb::dbInst_create $eco_block $lost_master $lost_name]
lassign [pin_center $valid] vx vy
$lost setLocation $vx $vy
$lost setPlacementStatus PLACED
lappend eco_cells $lost
set lost_q [odb::dbNet_create $eco_block [eco_escaped {last_error[30]}]]
[$lost findITerm Q] connect $lost_q
[$lost findITerm CLK] connect [eco_pin_net $valid CLK]

set at_lost [pin_center $valid]
set both_found  [eco_gate u_ecc_log/eco1_both_found and2_1 [list A $drain_event B $load_event] X $at_lost]
set lost_held   [eco_gate u_ecc_log/eco1_lost_held a21o_1 [list A1 $error_found A2 $valid_q B1 $lost_q] X $at_lost]
set lost_run    [eco_gate u_ecc_log/eco1_lost_running and2_1 [list A $lost_held B $running] X $at_lost]
set lost_next   [eco_gate u_ecc_log/eco1_lost_next a21o_1 [list A1 $both_found A2 $core_rst_n B1 $lost_run] X $at_lost]
[$lost findITerm D] connect $lost_next

# ------------------------------------------------------------------------------
# Counts: a clear restarts them from its cycle's events
# ------------------------------------------------------------------------------

foreach {kind first second} [list ce $drain_corrected $load_corrected ue $drain_detected $load_detected] {
  set bit0 [eco_inst u_ecc_log/${kind}_count\[0\]]
  set bit1 [eco_inst u_ecc_log/${kind}_count\[1\]]
  set one  [eco_gate u_ecc_log/eco1_${kind}_fresh_0 xor2_2 [list A $first B $second] X [pin_center $bit0]]
  set two  [eco_gate u_ecc_log/eco1_${kind}_fresh_1 and2_1 [list A $first B $second] X [pin_center $bit1]]
  eco_mux u_ecc_log/eco1_${kind}_clear_0 $bit0 $clear_taken $one
  eco_mux u_ecc_log/eco1_${kind}_clear_1 $bit1 $clear_taken $two
}

# ------------------------------------------------------------------------------
# Read path: LAST_ERROR[30] at 0x1C
# ------------------------------------------------------------------------------

set read_data [eco_inst {u_regs/axil_rdata[30]}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [eco_port_net "axil_araddr\[$bit\]"]
}
lassign $address a0 a1 a2 a3 a4 a5 a6 a7
set arvalid [eco_port_net axil_arvalid]
set arready [eco_register_output axil_arready]
set core_in_reset [eco_net core_in_reset]

set at_read [pin_center $read_data]
set high_zero  [eco_gate u_regs/eco1_high_zero nor3_2 [list A $a7 B $a6 C $a5] Y $at_read]
set low_zero   [eco_gate u_regs/eco1_low_zero nor2_2 [list A $a1 B $a0] Y $at_read]
set index_ones [eco_gate u_regs/eco1_index_ones and3_2 [list A $a4 B $a3 C $a2] X $at_read]
set at_record  [eco_gate u_regs/eco1_at_record and3_4 [list A $high_zero B $low_zero C $index_ones] X $at_read]
set read_fire  [eco_gate u_regs/eco1_read_record and3_4 [list A $at_record B $arvalid C $arready] X $at_read]
set read_lost  [eco_gate u_regs/eco1_read_lost and3b_2 [list A_N $core_in_reset B $read_fire C $lost_q] X $at_read]

set d [$read_data findITerm D]
set old [$d getNet]
$d disconnect
$d connect [eco_gate u_regs/eco1_read_30 or2_1 [list A $old B $read_lost] X $at_read]

# ------------------------------------------------------------------------------
# Scan: the new register joins the chain of its nearest record register
# ------------------------------------------------------------------------------

proc scan_successor {register} {
  foreach iterm [[eco_pin_net $register Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  return NULL
}

set nearest ""
set best 0
foreach register $records {
  if {[scan_successor $register] eq "NULL"} continue
  lassign [pin_center $register] x y
  set distance [expr {abs($x - $vx) + abs($y - $vy)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $register
    set best $distance
  }
}
if {$nearest eq ""} { eco_fail "no record register has a scan successor" }
set successor [scan_successor $nearest]
[$lost findITerm SCD] connect [eco_pin_net $nearest Q]
[$lost findITerm SCE] connect [eco_pin_net [$successor getInst] SCE]
eco_move_pin $successor $lost_q

# Chain of the register, from its scan input port back through the shift path
set net [eco_pin_net $nearest SCD]
set chain ""
for {set step 0} {$step < 5000 && $chain eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_in_(\d+)$} [$bterm getName] -> chain]} break
  }
  if {$chain ne ""} break
  set driver [eco_driver $net]
  if {$driver eq "NULL"} { eco_fail "shift path ends at net [$net getName]" }
  set inst [$driver getInst]
  set net [eco_pin_net $inst [expr {[eco_register $inst] ? "SCD" : "A"}]]
}
if {$chain eq ""} { eco_fail "no scan input found behind [$nearest getName]" }

set table $flow_build/scan_chains.tsv
set listing [open $table]
set lines [split [string trim [read $listing]] \n]
close $listing
set listing [open $table w]
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $chain} { lset fields 1 [expr {[lindex $fields 1] + 1}] }
  puts $listing [join $fields \t]
}
close $listing
puts "lsq_eco1: [$lost getName] follows [$nearest getName] on chain $chain"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

eco_settle
