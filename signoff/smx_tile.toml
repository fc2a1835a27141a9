# ============================================================================
# smx_tile.toml
# Sign-off configuration of the tile partition
# ============================================================================

include = "signoff/smx_tile.limits.toml"
design  = "designs/smx_tile.json"

[files]
synth = "build/smx_tile/synth/smx_tile.v"
def   = "build/smx_tile/final/smx_tile.def"
gds   = "build/smx_tile/final/smx_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smx_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros of the surrounding top, for the testbench
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "tb/smx_tb_ram_clock.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is registered on both sides. The read word comes from a score
# buffer whose clock runs about 60 ps early, with 218 ps from clock to output
# and a half select, so it keeps the least time.
[[timing.port]]
name      = ["rd_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan inserted by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"
