include = ["signoff/aec_top.limits.toml", "signoff/aec_top.power.toml"]
design = "designs/aec_top.json"

# The partitions' views. CI's early check, which runs before any partition is laid out, points both at
# the outline views of build/aec_top/views.
[vars]
lane_views = "build/aec_lane/results"
shared_views = "build/aec_shared/results"

[files]
synth = "build/aec_top/results/1_2_yosys.v"
odb = "build/aec_top/results/6_final.odb"
gds = "build/aec_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# PORT BUDGETS OUTSIDE THE SPECIFIED MODES
# In shift mode the functional ports keep their functional budgets. In func mode the scan ports keep
# their shift budget, although scan_en = 0 holds off every path they reach.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# HARDENED PARTITIONS
# Their own flow's abstracts of the routed layouts, with a timing view per corner
[[macro]]
name = "aec_lane"
lef = "$lane_views/aec_lane.lef"
lib = { slow = "$lane_views/aec_lane_slow.lib", typical = "$lane_views/aec_lane_typ.lib", fast = "$lane_views/aec_lane_fast.lib" }
gds = "build/aec_lane/results/6_final.gds"

[[macro]]
name = "aec_shared"
lef = "$shared_views/aec_shared.lef"
lib = { slow = "$shared_views/aec_shared_slow.lib", typical = "$shared_views/aec_shared_typ.lib", fast = "$shared_views/aec_shared_fast.lib" }
gds = "build/aec_shared/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# REGISTER CROSSING AND RESETS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level*"]
reason = "register request level, taken into the core by u_csr.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.complete_level*"]
reason = "completion level, taken back to the register side by u_csr.u_complete_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write*", "u_csr.request_address*", "u_csr.request_wdata*"]
reason = "held from before the request level rises until the handshake ends, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data*"]
reason = "held while the completion level is high, and taken on the synchronised completion"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchroniser in its own domain"

# In shift mode test_mode bypasses both reset synchronisers. Sign-off searches no crossing in a mode
# that only shifts the chains, so that mode has no entry.

# The functional mode cuts setup from the scan inputs (the SDFH scan pin is checked without its enable),
# which makes them asynchronous inputs there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data; scan_en is held at 0 in the functional mode, so no register loads it"

# REGISTER PORT
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "csr_addr is a byte address of 32-bit registers, and bits 1:0 are ignored (Register port in the interface specification)"

# BENCH
# The bench's check that rst_n, test_mode and scan_en hold for 6 clk cycles, as their multicycle paths assume,
# must fail a run whose core reset is 3 cycles long.
[[fault]]
name = "short_core_reset"
patch = "tests/cases/short_reset/short_reset.patch"
fails = "bench"

# The register crossing as it was before its core side held through a core reset: the bench must see an
# acknowledged write carried out again after the reset.
[[fault]]
name = "csr_reset_repeat"
patch = "tests/cases/csr_reset_repeat/csr_reset_repeat.patch"
fails = "bench"
