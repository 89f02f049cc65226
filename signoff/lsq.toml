# ==============================================================================
# lsq.toml : sign-off configuration of the flat lsq block
# ==============================================================================

include  = "signoff/lsq.limits.toml"
design   = "design.json"
patience = 4

# reg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/orfs/results/sky130hd/lsq/base/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsq_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/lsq_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copy of the kit's LEF with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in_*", "scan_out_*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer on its own clock"

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "scan_enable_tied_low"
build   = "python3 tests/cases/plant_fault.py scan build/flow/6_final.v"
command = "make check-scan"
says    = "shift mismatches"
needs   = ["build/flow/6_final.v"]

[[fault]]
name    = "bvalid_not_reset"
build   = "python3 tests/cases/plant_fault.py xprop rtl/lsq_regs.sv"
command = "make check-xprop"
says    = "unknown control output samples"

[[fault]]
name    = "hold_buffers_over_share"
build   = "python3 tests/cases/plant_fault.py hold build/flow/6_final.odb"
command = "make check-hold-share"
says    = "hold buffers take"
needs   = ["build/flow/6_final.odb"]

[[fault]]
name    = "utilization_over_bound"
build   = "python3 tests/cases/plant_fault.py utilization build/flow/6_final.odb"
command = "make check-utilization"
says    = "of the L core is over"
needs   = ["build/flow/6_final.odb"]

[[fault]]
name    = "excluded_cell_in_final_netlist"
build   = "python3 tests/cases/plant_fault.py cells build/flow/6_final.v"
command = "make check-cells-final"
says    = "1 x sky130_fd_sc_hd__dlygate4sd3_1"
needs   = ["build/flow/6_final.v"]
