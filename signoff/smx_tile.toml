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
# Scan inserted by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"
