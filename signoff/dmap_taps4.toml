include = "signoff/dmap_taps4.limits.toml"
design = "designs/dmap_taps4.json"

# the layout run under build/ (make's RUN), so that a trial layout can be judged in its own folder
[vars]
run = "dmap_taps4"

[files]
synth = "build/$run/synth.v"
def = "build/$run/final.def"
gds = "build/$run/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

# port budgets in shift, and the drivers and loads of every port
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# macros, with the project's models of their read and write behaviour
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after the first placement; scan_en is low in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on pclk follows the last pclk flop of the chain that passes into clk flops"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset enters every domain that uses it through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.acknowledge_q"]
reason = "APB request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address_q", "u_apb.request_write_q", "u_apb.request_data_q"]
reason = "the APB request is held in pclk registers while the request level is up, and clk reads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q", "u_apb.response_error_q"]
reason = "the answer is held in clk registers while the acknowledge is up, and pclk reads it after the synchronized acknowledge"

# power: ten whole 120p line periods of the workload, every unit busy
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access is taken in the first cycle in which PSEL is 1, so that an access whose setup phase falls inside the synchronized APB reset cannot hang; PENABLE adds nothing to that"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 and 30"
