# ==============================================================================
# macros.tcl : SRAM rows, halos and channel blockages
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_sram {bank} {
  global block sram_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match "*/${bank}/*" "/[$inst getName]"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $sram_master match $bank"
  }
  return [lindex $found 0]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# east end of the northwest arm's rows
lassign [notch_box] notch_x0 notch_y0
set arm_x1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y0} { set arm_x1 [expr {max($arm_x1, [$box xMax])}] }
}
set arm_x1 [expr {double($arm_x1) / $dbu}]

set channel     60.0
set halo        10.0
set south_row_x 800.0

# A macro whose top edge lies 0.8 um above a multiple of 6.9 um leaves the
# router's tracks clear at its pins, where other offsets overflowed
set top_pitch  6.9
set top_offset 0.8

proc snap_site {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# ------------------------------------------------------------------------------
# South row, R0
# ------------------------------------------------------------------------------

# Bank B's check-bit macro, then bank A, with the write ports facing the
# channel along the south edge
set top [expr {$core_y0 + $channel + $macro_height}]
set top [expr {ceil(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
set south_y [expr {$top - $macro_height}]

set x $south_row_x
set south_row {}
foreach bank {u_bank_b_check u_bank_a_low u_bank_a_high u_bank_a_check} {
  set inst [find_sram $bank]
  place_macro -macro_name [$inst getName] -location [list [snap_site $x] $south_y] -orientation R0 -exact
  lappend south_row $inst
  set x [expr {$x + $macro_width + $channel}]
}

# ------------------------------------------------------------------------------
# North row of the northwest arm, MX
# ------------------------------------------------------------------------------

# Mirrored, so that port 0 faces the north channel and the read port faces
# the load pipes below
set top [expr {$core_y1 - $channel}]
set top [expr {floor(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
set north_y [expr {$top - $macro_height}]

set x [expr {$arm_x1 - $channel - 2 * $macro_width - $channel}]
set north_row {}
foreach bank {u_bank_b_low u_bank_b_high} {
  set inst [find_sram $bank]
  place_macro -macro_name [$inst getName] -location [list [snap_site $x] $north_y] -orientation MX -exact
  lappend north_row $inst
  set x [expr {$x + $macro_width + $channel}]
}

foreach inst [concat $south_row $north_row] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s (%9.3f %9.3f) (%9.3f %9.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------------------

# Hard halos keep cells off the macro edges and rings
foreach inst [concat $south_row $north_row] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}

# The placer fills channels between SRAMs with logic, and global routing then
# overflows at their mouths. Soft blockages keep global placement out and
# still let repair put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
  global block
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

proc channels {row edge_y} {
  global core
  set first [[lindex $row 0] getBBox]
  set last  [[lindex $row end] getBBox]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left  [[lindex $row [expr {$i - 1}]] getBBox]
    set right [[lindex $row $i] getBBox]
    soft_blockage [$left xMax] [$left yMin] [$right xMin] [$left yMax]
  }
  if {$edge_y < [$first yMin]} {
    soft_blockage [$first xMin] $edge_y [$last xMax] [$first yMin]
  } else {
    soft_blockage [$first xMin] [$first yMax] [$last xMax] $edge_y
  }
}

channels $south_row [$core yMin]
channels $north_row [$core yMax]

# channel between the north row and the notch
set last [[lindex $north_row end] getBBox]
soft_blockage [$last xMax] [$last yMin] [um $arm_x1] [$core yMax]

save_stage 2_2_macros
