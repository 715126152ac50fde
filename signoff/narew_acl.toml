include = "signoff/narew_acl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/narew_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/narew_acl_shift.sdc"]

# MACROS
# The kit's model ORs each write into the old word, so every simulation uses the project's own model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# POWER
# The workload normally loads its tables with a fast register clock. For power it loads
# them at the register clock's own period, and power is taken over the window of
# sustained headers that the run marks.
[power]
workload = "test=workload +setup_reg_period_ns=10.07"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, and the interface note defines reg_addr as a byte address whose bits 1:0 are ignored"

# COVERAGE
[[coverage.exclude]]
module = "acl_reg_core"
text = ["default: begin"]
reason = "reset and every transition load one of the seven codes of state_t, so the eighth code that the default arm recovers from can only be a power-up value, before any input acts"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_reg_core.done_level", "u_reg_core.irq_level"]
reason = "request and done toggle levels of the register handshake and the interrupt level, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset passes its own two-flop synchronizer at assertion and at release, so the reset that the logic sees is synchronous to its clock; the core reset has one more flop after its synchronizer, whose input also clears the hdr_ready and vrd_valid flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.pay_we", "u_bridge.pay_wdata", "u_bridge.pay_addr"]
reason = "request payload, loaded in reg_clk before the request level toggles and held until done returns; the core copies it when the synchronized request level changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata_hold"]
reason = "read data, held in core_clk from before the done level toggles until the next request; reg_clk copies it when the synchronized done level changes"
