# ==============================================================================
# floorplan.tcl : L-shaped die, core rows and tracks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $orfs_results/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas from synthesis
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_width [expr {double([$master getWidth]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The L is a 2:1 rectangle less its northeast quarter, so its area is three
# quarters of the rectangle, 1.5 H^2
set utilization 0.45
set core_margin 10.0
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($l_area / 1.5) + 2 * $core_margin}]

# The south row (four macros from x = 800 um with 60 um channels, and a
# channel to the east edge) sets the least width
set south_row_x   800.0
set macro_channel 60.0
set min_width [expr {$south_row_x + 4 * $macro_width + 4 * $macro_channel + $core_margin}]

set width  [expr {max(2 * $height, $min_width)}]
set width  [expr {ceil($width / 20.0) * 20.0}]
set height [expr {$width / 2}]
set x_mid  [expr {$width / 2}]
set y_mid  [expr {$height / 2}]

set die_polygon [list \
  0         0 \
  $width    0 \
  $width    $y_mid \
  $x_mid    $y_mid \
  $x_mid    $height \
  0         $height]

set inner_x [expr {$width - $core_margin}]
set inner_y [expr {$height - $core_margin}]
set core_polygon [list \
  $core_margin                  $core_margin \
  $inner_x                      $core_margin \
  $inner_x                      [expr {$y_mid - $core_margin}] \
  [expr {$x_mid - $core_margin}] [expr {$y_mid - $core_margin}] \
  [expr {$x_mid - $core_margin}] $inner_y \
  $core_margin                  $inner_y]

initialize_floorplan -site unithd -die_area $die_polygon -core_area $core_polygon
source $platform_dir/make_tracks.tcl

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The die is a six-vertex polygon and rows exist only inside the L. The
# global router still plans on the bounding box, so the notch, which holds
# the data cache's tag array, also gets an obstruction on every metal layer.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

puts [format "floorplan: die %.2f x %.2f um, L core %.0f um2 in rows" $width $height $row_area]
puts [format "floorplan: cells %.0f um2, %d macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_count $macro_area [expr {100.0 * ($cell_area + $macro_area) / $row_area}]]

save_stage 2_1_floorplan
