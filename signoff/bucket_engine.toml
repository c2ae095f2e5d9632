# =============================================================================
# bucket_engine.toml : sign-off configuration of the bucket engine
# =============================================================================

include = "signoff/bucket_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/bucket_engine.v"
def   = "build/flow/final/bucket_engine.def"
gds   = "build/flow/final/bucket_engine.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
