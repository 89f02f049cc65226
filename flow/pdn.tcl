# ==============================================================================
# pdn.tcl : power grid on met1, met4 and met5
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_3_pins.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The met5 straps are the block's supply pins, and met5 carries nothing else
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The met5 straps cross every macro unturned and land on the met4 sides of its
# vccd1 and vssd1 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# pdngen leaves no via (PDN-0110) where a met5 strap edge overlaps the end of a
# core met4 strap or macro ring side by only 0.24 or 0.26 um, less than the
# 1.18 um that one via4 needs. Each such met4 shape has 14 or more via4
# elsewhere, and the stage stops on any met4 shape that has none.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set met4 {}
  set via4 {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "met4"} {
          lappend met4 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] eq "met4"} {
        lappend via4 [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }

  # macro ring sides
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "met4"} {
        lappend met4 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $met4] || ![llength $via4]} {
    error "pdn: no met4 shapes or via4 found on $name"
  }

  set floating 0
  foreach shape $met4 {
    lassign $shape x0 y0 x1 y1
    set joined 0
    foreach point $via4 {
      lassign $point x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set joined 1
        break
      }
    }
    if {!$joined} { incr floating }
  }
  puts "pdn: $name has [llength $met4] met4 shapes and [llength $via4] via4, $floating shapes without via4"
  if {$floating} { error "pdn: $floating met4 shapes of $name have no via4 to met5" }
}

source [file join [file dirname [info script]] rails.tcl]
cut_rails_at_macros

save_stage 2_4_pdn
