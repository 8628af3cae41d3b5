# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "clk_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grant_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxbuf_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "csr_addr[0]", "csr_addr[1]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "registers are 32-bit words at word addresses, and no register field reaches bits 31 to 28"

[[allow]]
what = "unread_input"
names = [
  "req_data[60]", "req_data[61]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]",
  "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]",
  "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]",
  "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]",
  "req_data[46]", "req_data[47]"
]
reason = "spare bits of the request message; the interface note reserves them, and the block ignores them"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.stage1_reg"]
reason = "core reset, asserted asynchronously and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_csr_n"]
to = ["u_csr_reset.u_sync.stage1_reg"]
reason = "register-port reset, asserted asynchronously and released through its two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_level_reg", "u_csr.ack_level_reg"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_we_reg", "u_csr.hold_addr[*]_reg", "u_csr.hold_wdata[*]_reg"]
reason = "held stable from before the request level rises until the acknowledge level returns"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold[*]_reg"]
reason = "read data held from before the acknowledge level rises until the next access"

# MUTANTS
[[mutants.keep]]
module = "csch_clock_gate"
reason = "the kit's clock-gate cell; its latch is simulated as the cell, not as mutated logic"
