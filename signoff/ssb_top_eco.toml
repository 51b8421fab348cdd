include = ["signoff/ssb_top.limits.toml", "signoff/ssb_top.bumps.toml"]
design = "eco/ssb_top.json"
patience = 4

# ECO DATABASE
# The top's own cells and wires stay as signed. The ECO stage writes its database
# again with the ECO pipe's views in all four instances.
[files]
synth = "build/ssb_top/1_synth.v"
odb = "build/ssb_top_eco/6_final.odb"
gds = "build/ssb_top_eco/6_final.gds"

[frozen]
start = "build/ssb_top/6_final.odb"
keep = ["outline", "pins", "pin_order", "netlist", "placement"]
reason = "The late change lies inside the pipes, so the top keeps its netlist, placement, outline and pins as signed."

# PORT BUDGETS OUTSIDE THE LOCKED MODES
# Shift mode keeps the functional budgets, and func times the chain ends at 300 ps.
[[timing.port]]
name = ["tap*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["noc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*", "irq", "rst_n", "clk_reg_phase"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[mode]]
name = "func"
sdc = ["constraints/ssb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top.shift.sdc"]

[[macro]]
name = "ssb_pipe"
lef = "build/ssb_pipe_eco/6_fix.lef"
gds = "build/ssb_pipe_eco/6_fix.gds"
lib = { slow = "build/ssb_pipe_eco/ssb_pipe_SS.lib", typical = "build/ssb_pipe_eco/ssb_pipe_TT.lib", fast = "build/ssb_pipe_eco/ssb_pipe_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["noc_req_addr[0]", "noc_req_addr[1]", "noc_req_addr[2]", "noc_req_addr[3]", "noc_req_addr[4]", "noc_req_addr[5]"]
reason = "Requests are for whole 64-byte beats, so address bits 5:0 are always zero (interface, NoC request port)."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "Every register access completes with OKAY, and an unmapped address reads zero (interface, register block)."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# SCAN INPUTS IN FUNC
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is read only in shift mode. In func it reaches only SI pins that scan_en at 0 deselects, its setup paths are false in the func SDC, and the testbench drives it at random through every functional run."
