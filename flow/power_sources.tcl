# ==============================================================================
# power_sources.tcl : sign-off feed points at the met5 strap ends
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $flow_build/2_4_pdn.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Every met5 strap is fed at both of its ends, which lie on the west edge and
# on the east or notch edge of the outline, never along its length, so that
# the drop along the strap is counted
set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_pin_layer} continue
      set half [expr {([$sbox yMax] - [$sbox yMin]) / 2}]
      set y [expr {double([$sbox yMin] + $half) / $dbu}]
      foreach x [list [expr {[$sbox xMin] + $half}] [expr {[$sbox xMax] - $half}]] {
        lappend points [format {["%s", %.2f, %.2f]} $supply_pin_layer [expr {double($x) / $dbu}] $y]
      }
    }
  }
  if {![llength $points]} { error "power_sources: no $supply_pin_layer strap on $name" }
  lappend lines "sources.$name = \["
  foreach point [lsort -dictionary $points] { lappend lines "  $point," }
  lappend lines "\]"
  puts "power_sources: $name fed at [llength $points] strap ends"
}

# The block between the two marker lines of the configuration is replaced
set begin "# feed points: begin (make power-sources)"
set end   "# feed points: end"

# The base and the ECO are fed alike
foreach config [list $lsq_root/signoff/lsq.toml $lsq_root/signoff/lsq_eco1.toml $lsq_root/signoff/lsq_eco2.toml] {
  set file [open $config]
  set text [read $file]
  close $file
  set first [string first $begin $text]
  set last  [string first $end $text]
  if {$first < 0 || $last < $first} { error "power_sources: markers missing in $config" }
  set text "[string range $text 0 [expr {$first + [string length $begin]}]][join $lines \n]\n[string range $text $last end]"
  set file [open $config w]
  puts -nonewline $file $text
  close $file
  puts "power_sources: $config"
}
