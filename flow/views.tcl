# ==============================================================================
# views.tcl : hand-off Liberty, LEF and SDC of the final block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS)
file mkdir $views

# One corner per OpenROAD run, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold at the top
define_corners $corner
read_liberty -corner $corner $approved_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $approved_dir/${sram_master}_TT_1p8V_25C.lib
read_db $flow_build/6_final.odb
read_spef $flow_build/spef/6_final/$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The chip drives the ports with its own cells. Left in, the SDC's buf_4
# would be counted into every arc of the Liberty view and repeated by the
# chip's own driver, so every view is made from a copy without it.
set dropped {^set_driving_cell }

# write_timing_model sets the output loads aside, but on nets with SPEF it
# keeps the driver delays that it computed with them, and its tables then add
# the load a second time (up to 63 ps in run V1). The Liberty views are
# therefore made without set_load as well.
if {![info exists ::env(VIEW_MODE)]} {
  set dropped {^set_(driving_cell|load) }
}

set source [open $::env(VIEW_SDC)]
set undriven [file tempfile undriven_sdc lsq_undriven.sdc]
foreach line [split [read $source] "\n"] {
  if {![regexp $dropped $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven

set ::clock_tree_built 1
read_sdc $undriven_sdc
file delete $undriven_sdc

# ------------------------------------------------------------------------------
# SDC of one mode
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
  set sdc $views/lsq_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc

  # write_sdc names the SRAM by this machine's library name, which the chip's
  # copy of the kit need not share
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all {get_lib_cells \{[^/{}]+/} $text "get_lib_cells \{*/" text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file

  if {[regexp -line {^set_driving_cell|(^|[\s\{"])/(opt|work|var|tmp|home|root)/} $text found]} {
    error "views: $sdc holds '$found'"
  }
  puts "views: $sdc"
  exit
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The port's source latency stays out of the model, which carries the
# tree's own insertion delay
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lsq_$corner -cell_name lsq $views/lsq_$corner.lib
puts "views: $views/lsq_$corner.lib"

if {$corner ne $slow_corner} {
  exit
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/lsq.lef

# The abstract covers the whole bounding box on every layer, notch included.
# That would shut the cache response and drain pins off from the chip, whose
# tag array and wiring sit in the notch, so each layer's obstruction is
# rewritten as the L. SIZE stays the bounding box, because LEF has no other.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [notch_box] notch_x notch_y
set box {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] $notch_x $notch_y] {
  lappend box [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
}
lassign $box x0 y0 x1 y1 xm ym
set l_polygon "POLYGON $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1 ;"

set file [open $views/lsq.lef]
set lines [split [read $file] "\n"]
close $file

set obstruction 0
set replaced 0
set rewritten {}
foreach line $lines {
  switch -regexp -- $line {
    {^\s*OBS\s*$} { set obstruction 1 }
    {^\s*END\s*$} { set obstruction 0 }
  }
  if {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]
      && abs($a - $x0) < 0.001 && abs($b - $y0) < 0.001 && abs($c - $x1) < 0.001 && abs($d - $y1) < 0.001} {
    regsub {RECT.*} $line $l_polygon line
    incr replaced
  }
  lappend rewritten $line
}
if {$replaced == 0} {
  error "views: no bounding-box obstruction found in $views/lsq.lef"
}

set file [open $views/lsq.lef w]
puts -nonewline $file [join $rewritten "\n"]
close $file
puts "views: $views/lsq.lef, $replaced layer obstructions drawn as the L"
