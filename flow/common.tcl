# ==============================================================================
# common.tcl : paths, views and settings common to the flow stages
# ==============================================================================

set lsq_root     [file normalize [file join [file dirname [info script]] ..]]
set flow_build   [file normalize $::env(FLOW_BUILD)]
set orfs_results [file normalize $::env(ORFS_RESULTS)]
set approved_dir $lsq_root/build/platform
set platform_dir $approved_dir/sky130hd

set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8
set func_sdc     $lsq_root/constraints/lsq_func.sdc

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers   met1-met4
set clock_layers    met3-met4
set pin_layer_west  met3
set pin_layer_south met2
set supply_pin_layer met5

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Placement and repair are judged at the slow corner only. From the clock
# tree on, stages load the fast corner too for hold. The SRAM has a typical
# view only, which both corners read.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

proc load_stage {odb {mode flow} {corners slow}} {
  global approved_dir platform_dir sram_master slow_corner fast_corner func_sdc
  global signal_layers clock_layers

  set names [lmap corner $corners { set ${corner}_corner }]
  define_corners {*}$names
  foreach name $names {
    read_liberty -corner $name $approved_dir/sky130_fd_sc_hd__$name.lib
    read_liberty -corner $name $approved_dir/${sram_master}_TT_1p8V_25C.lib
  }
  read_db $odb
  read_sdc $func_sdc

  # The flow leaves both test pins free, so that the scan enable gets its
  # buffer tree and shift paths are timed. Sign-off's modes, and the report,
  # hold them by case analysis as the SDC does.
  if {$mode eq "flow"} {
    unset_case_analysis [get_ports {test_mode scan_enable}]
  }

  # The probe cells are buffers by function but carry shapes on every layer,
  # which repair would otherwise pick and which break the power grid
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8}]

  source $platform_dir/setRC.tcl
  foreach name $names { correlate_rc $name }
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }

  # One free site each side of every cell, in global and detailed placement
  # alike. At 45 to 60% local density the store search cluster left the
  # router 31,446 met1 shorts in its second iteration (run D1).
  set_placement_padding -global -left 1 -right 1
}

# ------------------------------------------------------------------------------
# Wire RC correlation
# ------------------------------------------------------------------------------

# The platform's layer RC is one nominal set for every corner. Against the
# project's own extraction of run R3 (maximum RC at ss_100C_1v60, minimum at
# ff_n40C_1v95, 300 nets over 150 um), global-route estimates were low by a
# median of 1.31 in resistance and 1.18 in capacitance at the slow corner,
# and placement estimates by 1.42 and 1.31. The 340 slew misses of run S4
# lay on such nets. The layer factors applied at the slow corner, 1.35 and
# 1.20, are those medians rounded up to leave margin for the failing nets,
# which read 1.53 and 1.22. Signal wire RC is scaled by the placement
# ratios, so that every repair sees the extracted wire. Clock wires keep the
# platform's met3 estimate, to which the tree and its leaf repair are tuned,
# and which the clock slew at sign-off bears out.
set rc_scale [dict create \
  ss_100C_1v60 {layer_r 1.35 layer_c 1.20 wire_r 1.42 wire_c 1.31} \
  ff_n40C_1v95 {layer_r 0.92 layer_c 0.94 wire_r 1.00 wire_c 1.05}]

proc correlate_rc {corner} {
  global platform_dir rc_scale
  if {![dict exists $rc_scale $corner]} return
  set scale [dict get $rc_scale $corner]
  set setrc [open $platform_dir/setRC.tcl]
  set layer_rc [dict create]
  while {[gets $setrc line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} {
      dict set layer_rc $layer [list $res $cap]
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$res * [dict get $scale layer_r]}] \
        -capacitance [expr {$cap * [dict get $scale layer_c]}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$res * [dict get $scale layer_r]}]
    }
  }
  close $setrc
  if {![dict exists $layer_rc met1]} { error "correlate_rc: no RC for met1 in the platform" }
  lassign [dict get $layer_rc met1] res cap
  set_wire_rc -signal -corner $corner \
    -resistance [expr {$res * [dict get $scale wire_r]}] \
    -capacitance [expr {$cap * [dict get $scale wire_c]}]
}

# Detailed route, then antenna repair and routing again until no net breaks
# the rule, three rounds at most, since rerouted nets can break it anew.
# Returns the antenna nets left.
proc route_with_antenna_repair {route_args antenna_report} {
  detailed_route {*}$route_args
  for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $antenna_report]} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
  }
  return [check_antennas -report_file $antenna_report]
}

# Cells added since the grid was built join the supply nets here
proc save_stage {name} {
  global flow_build
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $flow_build/$name.odb
  puts "saved $flow_build/$name.odb"
}

proc notch_box {} {
  # die bounding box less the L, in database units
  set die [[ord::get_db_block] getDieArea]
  set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]
  set y_mid [expr {([$die yMin] + [$die yMax]) / 2}]
  return [list $x_mid $y_mid [$die xMax] [$die yMax]]
}

# Setup and hold per loaded corner, in ns
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts [format "%s: %-13s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $stage $scene {*}$figures]
  }
}

# ------------------------------------------------------------------------------
# Registers, clock roots and SRAM read-data loads
# ------------------------------------------------------------------------------

# Center of a pin, port or cell box, in database units
proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc data_register {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# Clock port at the root of a clock pin, through buffers and gates, and
# whether a gate lies between; an empty list when none is found
proc clock_root {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[clock_gate_cell $driver]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input [$driver findITerm A]
      if {$input eq "NULL"} { return {} }
      set net [$input getNet]
    }
  }
  return {}
}

# Registers that capture a data input port or launch to an output port,
# found through the combinational cells; the search stops at SRAMs and
# clock gates
proc port_registers {{directions {INPUT OUTPUT}}} {
  global sram_master
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction $directions {
    set seen [dict create]
    set front {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
      if {[regexp {^(clk|reg_clk|rst_n|test_mode|scan_)} [$bterm getName]]} continue
      lappend front [$bterm getNet]
    }
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          if {[data_register $inst]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
          } elseif {[[$inst getMaster] getName] ne $sram_master && ![clock_gate_cell $inst]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] eq "NULL"} continue
              if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $found]
}

# Largest total load of a net over the loaded corners, in pF
proc net_load {net} {
  # the body runs in the scope of with_output_to_variable, so the name goes in as a word
  with_output_to_variable report [list report_net -digits 5 [get_full_name $net]]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no load in report_net for [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Liberty load limit of the SRAM read-data pins, in pF
set sram_load_limit 0.02756

# Load of every connected SRAM read-data net: a list of
# {macro pin net load}, with the load in pF on the parasitics loaded
proc sram_read_loads {} {
  global sram_master
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^dout[01]} $pin] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] < 2} continue
      set load [net_load [get_nets -of_objects [get_pins [$inst getName]/$pin]]]
      lappend loads [list $inst $pin [$iterm getNet] $load]
    }
  }
  return $loads
}

# Worst read-data load of each SRAM: {macro pin load}, in placement order
proc sram_worst_loads {loads} {
  set worst [dict create]
  foreach entry $loads {
    lassign $entry inst pin net load
    set name [$inst getName]
    if {![dict exists $worst $name] || $load > [lindex [dict get $worst $name] 2]} {
      dict set worst $name [list $inst $pin $load]
    }
  }
  return [dict values $worst]
}
