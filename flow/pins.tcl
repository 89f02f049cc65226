# ==============================================================================
# pins.tcl : port placement by interface prefix
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_2_macros.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [notch_box] notch_x0 notch_y0

# ------------------------------------------------------------------------------
# Edges, south to north and west to east
# ------------------------------------------------------------------------------

set west_groups  {flush_* cmt_* disp_* sta_* std_* ld0_* ld1_* cmp0_* cmp1_* viol_*}
set notch_v_groups {dc0_* dc1_*}
set notch_h_groups {drn_*}
set south_groups {axil_* reg_irq clk reg_clk rst_n reg_rst_n test_mode scan_enable scan_in_* scan_out_*}

set corner_gap [expr {20 * $dbu}]

# Cache responses use the lower part of the notch's vertical edge, below the
# north row of macros
set north_row_y [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $notch_y0} {
    set north_row_y [expr {min($north_row_y, [[$inst getBBox] yMin])}]
  }
}

# South pins end west of the south row
set south_row_x [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < $notch_y0} {
    set south_row_x [expr {min($south_row_x, [[$inst getBBox] xMin])}]
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed {}

proc ports_of {patterns} {
  global block placed
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] && $name ni $placed} { lappend group $name }
    }
    if {![llength $group]} { error "pins: no port matches $pattern" }
    lappend found {*}[lsort -dictionary $group]
    lappend placed {*}$group
  }
  return $found
}

# Spread the ports evenly over one straight edge, each on a routing track.
# side is the direction from the edge into the die.
proc place_edge {patterns layer_name from to fixed side} {
  global tech dbu
  set ports [ports_of $patterns]
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {max($dbu, int(ceil(double([$layer getArea]) * $dbu * $dbu / $width / 10.0)) * 10)}]
  set pitch [expr {[$layer getPitch]}]
  set offset [expr {$pitch / 2}]
  set step [expr {double($to - $from) / [llength $ports]}]
  if {$step < $pitch} { error "pins: [llength $ports] ports do not fit on $layer_name between $from and $to" }

  set index 0
  foreach name $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {int(round(($along - $offset) / $pitch)) * $pitch + $offset}]
    set across [expr {$side eq "up" || $side eq "right" ? $fixed + $length / 2 : $fixed - $length / 2}]
    if {$side in {up down}} {
      set location [list [expr {double($along) / $dbu}] [expr {double($across) / $dbu}]]
      set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    } else {
      set location [list [expr {double($across) / $dbu}] [expr {double($along) / $dbu}]]
      set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %4d on %s, %s" [llength $ports] $layer_name $patterns]
}

place_edge $west_groups $pin_layer_west \
  [expr {[$die yMin] + $corner_gap}] [expr {[$die yMax] - $corner_gap}] [$die xMin] right

place_edge $notch_v_groups $pin_layer_west \
  [expr {$notch_y0 + $corner_gap}] [expr {$north_row_y - $corner_gap}] $notch_x0 left

place_edge $notch_h_groups $pin_layer_south \
  [expr {$notch_x0 + $corner_gap}] [expr {[$die xMax] - $corner_gap}] $notch_y0 down

place_edge $south_groups $pin_layer_south \
  [expr {[$die xMin] + $corner_gap}] [expr {$south_row_x - $corner_gap}] [$die yMin] up

set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} { lappend left [$bterm getName] }
}
if {[llength $left]} { error "pins: ports without a side: $left" }

save_stage 2_3_pins
