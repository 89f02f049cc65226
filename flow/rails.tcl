# ==============================================================================
# rails.tcl : core rails cut back at the macro edges
# ==============================================================================

# pdngen draws the met1 followpin rails across the whole core, through the
# SRAMs, where they touch the macros' own met1 (LVS faults at every macro
# edge). Each rail that crosses a macro is cut back to 2 um outside
# it, inside the 10 um halo where no row lies, and the via stacks from met1
# up to met4 on the removed part go with it. Rails that only pass near a
# macro, and the met4 to met5 vias of the macro grid, stay.
proc cut_rails_at_macros {} {
  set block [ord::get_db_block]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set cut 0
  set vias 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set pending [$swire getWires]
      while {[llength $pending]} {
        set sbox [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach box $macros {
          lassign $box mx0 my0 mx1 my1
          if {[$sbox isVia]} {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x <= $mx0 - $gap || $x >= $mx1 + $gap || $y <= $my0 || $y >= $my1} continue
            set via [$sbox getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] in {met1 met2 met3}} {
              odb::dbSBox_destroy $sbox
              incr vias
            }
            break
          }
          if {[$sbox xMax] <= $mx0 || [$sbox xMin] >= $mx1 || [$sbox yMax] <= $my0 || [$sbox yMin] >= $my1} continue
          set layer [$sbox getTechLayer]
          if {[$layer getName] ne "met1"} break
          lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]] x0 y0 x1 y1 shape
          odb::dbSBox_destroy $sbox
          if {$x0 < $mx0 - $gap} { lappend pending [odb::dbSBox_create $swire $layer $x0 $y0 [expr {$mx0 - $gap}] $y1 $shape] }
          if {$x1 > $mx1 + $gap} { lappend pending [odb::dbSBox_create $swire $layer [expr {$mx1 + $gap}] $y0 $x1 $y1 $shape] }
          incr cut
          break
        }
      }
    }
  }
  puts "rails: $cut met1 rails cut at the macros, $vias via stacks removed"
}
