# ==============================================================================
# scan.tcl : flops swapped for their scan twins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_5_tapcell.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# OpenROAD's scan_replace takes sdfrbp with an unused Q_N for dfrtp, so the
# swap is done here, twin by name. The scan enable goes straight to the
# port, and the scan inputs stay open until the chains are stitched.
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+)$} $name -> enable kind drive]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s${enable}${kind}_$drive]
  if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${enable}${kind}_1] }
  if {$twin eq "NULL"} { error "scan: no scan twin for $name ([$inst getName])" }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  dict incr swapped "$name -> [$twin getName]"
}

dict for {pair count} $swapped {
  puts [format "scan: %6d %s" $count $pair]
}
global_connect

save_stage 2_6_scan
