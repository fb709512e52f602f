include = "signoff/larkspur_ren.limits.toml"
design = "design.json"

[files]
synth = "build/flow/larkspur_ren/synth.v"
odb   = "build/flow/larkspur_ren/final.odb"
gds   = "build/flow/larkspur_ren/final.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------
# The chains carry no functional data, but their ports stay timed in the
# functional mode at the shift mode's 30% share of the core period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
