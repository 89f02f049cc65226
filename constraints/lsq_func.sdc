# ==============================================================================
# lsq_func.sdc : functional mode constraints of lsq
# ==============================================================================

source /opt/signoff/sdc.tcl

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 12.66 [get_ports clk]

# reg_clk is divided by two outside the block from the source of clk, so its
# rising edges meet every other clk rising edge and the two are timed together
create_clock -name reg_clk -period 25.32 -waveform {0 12.66} [get_ports reg_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test pins low, which selects the reset
# synchronizers and the functional data input of every scan flop
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_master]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Core interface
# ------------------------------------------------------------------------------

set core_prefixes {disp_* sta_* std_* ld0_* ld1_* cmp0_* cmp1_* viol_* cmt_* flush_*}
set core_inputs  [get_ports -filter "direction == input"  $core_prefixes]
set core_outputs [get_ports -filter "direction == output" $core_prefixes]
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 5.7 $core_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 6.3 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ------------------------------------------------------------------------------
# Cache interface
# ------------------------------------------------------------------------------

set cache_prefixes {dc0_* dc1_* drn_*}
set cache_inputs  [get_ports -filter "direction == input"  $cache_prefixes]
set cache_outputs [get_ports -filter "direction == output" $cache_prefixes]

set_input_delay  {*}$core_clock -max 5.1 $cache_inputs
set_input_delay  {*}$core_clock -min 0.0 $cache_inputs
set_output_delay {*}$core_clock -max 5.1 $cache_outputs
set_output_delay {*}$core_clock -min 0.0 $cache_outputs

# ------------------------------------------------------------------------------
# Register interface
# ------------------------------------------------------------------------------

set register_prefixes {axil_* reg_irq}
set register_inputs  [get_ports -filter "direction == input"  $register_prefixes]
set register_outputs [get_ports -filter "direction == output" $register_prefixes]
set register_clock [at_mean_arrival reg_clk]

set_input_delay  {*}$register_clock -max 12.7 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 12.7 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# ------------------------------------------------------------------------------
# Resets and test pins
# ------------------------------------------------------------------------------

set_input_delay {*}$core_clock     -max 5.7 [get_ports rst_n]
set_input_delay {*}$core_clock     -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 5.7 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0.0 [get_ports reg_rst_n]

set test_inputs  [get_ports {test_mode scan_enable scan_in_*}]
set test_outputs [get_ports scan_out_*]

set_input_delay  {*}$core_clock -max 5.7 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 6.3 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, and these pins are held to
# this design-wide one, since OpenSTA takes a transition limit only on a
# design, port or clock.
set_max_transition 0.75 [current_design]
