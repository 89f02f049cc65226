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
