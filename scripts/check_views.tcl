# ==============================================================================
# check_views.tcl : port arcs of one corner, flat or from Liberty
# ==============================================================================

set side     $::env(CHECK_SIDE)
set corner   $::env(CHECK_CORNER)
set views    $::env(CHECK_VIEWS)
set platform $::env(CHECK_PLATFORM)
set inputs   $::env(CHECK_INPUTS)
set outputs  $::env(CHECK_OUTPUTS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The flat side times the routed netlist as write_timing_model saw it, which
# sets the port delays and the derates aside, and the source latency to 0
if {$side eq "flat"} {
  read_liberty $platform/sky130_fd_sc_hd__$corner.lib
  read_liberty $platform/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_verilog $views/lsq.v
  link_design lsq
  read_spef $views/lsq_$corner.spef
  read_sdc $views/lsq_func.sdc
  unset_timing_derate
  set_clock_latency -source 0 [all_clocks]
} else {
  read_liberty $views/lsq_$corner.lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design lsq_view
  create_clock -name core_clk -period 12.66 [get_ports clk]
  create_clock -name reg_clk -period 25.32 -waveform {0 12.66} [get_ports reg_clk]
  set_load 0.010 [all_outputs]

  # With ideal clocks OpenSTA takes the view's insertion delay back out of
  # every clock-to-output arc, so the top is timed as a chip with its tree
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Setup and hold of inputs
# ------------------------------------------------------------------------------

# Each figure is taken the way write_timing_model takes it: data arrival from
# the port at 0, less the capture clock's latency, plus the library check
foreach {port clock} $inputs {
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach rf {rise fall} {
    foreach side_delay {max min} {
      set check [expr {$side_delay eq "max" ? "setup" : "hold"}]
      set worst [dict create]
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side_delay \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin  [$end margin]
        if {$side_delay eq "max"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        set capture [get_name [$end target_clk]]
        if {![dict exists $worst $capture] || $value > [dict get $worst $capture]} {
          dict set worst $capture $value
        }
      }
      dict for {capture value} $worst {
        puts [format "ARC %s %s %s %s %.5f" $port $check $rf $capture [expr {$value * 1e9}]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

foreach {port clock} $outputs {
  unset_output_delay [get_ports $port]
  set_output_delay 0 -clock $clock [get_ports $port]
  foreach rf {rise fall} {
    foreach side_delay {max min} {
      set kind [expr {$side_delay eq "max" ? "clock_to_output" : "clock_to_output_early"}]
      set worst ""
      foreach end [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to [get_ports $port] \
                     -path_delay $side_delay -group_path_count 10 -endpoint_path_count 1] {
        set value [$end data_arrival_time]
        if {$worst eq "" || ($side_delay eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts [format "ARC %s %s %s %s %.5f" $port $kind $rf $clock [expr {$worst * 1e9}]]
      }
    }
  }
}
puts "ARCS DONE"
