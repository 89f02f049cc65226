# ==============================================================================
# lsq_scan_shift.sdc : scan shift mode constraints of lsq
# ==============================================================================

source /opt/signoff/sdc.tcl

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The test controller drives one shift clock on both clock pins
create_clock -name scan_clk -period 40.0 [get_ports {clk reg_clk}]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both test pins high, which bypasses the reset
# synchronizers, opens every clock gate and selects the scan input of every
# scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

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
# Ports
# ------------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max 16.0 [all_inputs -no_clocks]
set_input_delay  {*}$scan_clock -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$scan_clock -max 16.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0  [all_outputs]

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, and these pins are held to
# this design-wide one, since OpenSTA takes a transition limit only on a
# design, port or clock.
set_max_transition 0.75 [current_design]
