include = "signoff/larkspur_ren.limits.toml"
design = "design.json"

# The flow's build folder; make passes its own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/larkspur_ren/synth.v"
odb   = "$build/larkspur_ren/final.odb"
gds   = "$build/larkspur_ren/final.gds"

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

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, section 8.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface specification, section 8.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable registers hold bits 2:0 of byte 0 only (interface specification, section 8.2)"
