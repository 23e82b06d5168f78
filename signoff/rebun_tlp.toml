include = "signoff/rebun_tlp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rebun_tlp.v"
def = "build/final/rebun_tlp.def"
gds = "build/final/rebun_tlp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv", "tb/bank_probe.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the twelve chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset pin is asserted and released asynchronously and reaches only the first stage of its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
reason = "four-phase handshake levels between clk_reg and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata", "u_register_port.response_rdata", "u_register_port.response_error"]
reason = "held address, data and read data, stable while the synchronized request or acknowledge level that enables their capture is high"
