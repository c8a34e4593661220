# ==========================================================================
# gbdt_scorer.common.toml  Sign-off settings of the scorer top
# ==========================================================================
# Shared by the configurations of both tops at both speed grades, which
# differ in their limits, layout files, modes, the tile's run that they
# read and the power run.

design   = "designs/gbdt_scorer.json"
patience = 4

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# --------------------------------------------------------------------------
# Clock gate models
# --------------------------------------------------------------------------
# As in the tile's configuration: the project's models of the two clock
# gate cells replace the latch built from their Liberty, with the same
# function, since a latch on a clock makes the bench settle the gates'
# enable logic again at every clock change (run B9).
[sim]
models = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/ICGx4_ASAP7_75t_R.sv"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "shift"]
reason = "both resets are asynchronous pins, released through synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge", "u_apb_slave.request"]
modes  = ["func", "shift"]
reason = "request and acknowledge of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.core_rst_n"]
modes  = ["func", "shift"]
reason = "the core reset state reaches the APB slave only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
to     = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
modes  = ["func", "shift"]
reason = "response held by the clk side while acknowledge is up, sampled once the acknowledge synchronizer shows it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_addr", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
modes  = ["func", "shift"]
reason = "request fields held by the pclk side until the acknowledge is seen, read once the request synchronizer shows the request"

# The scan enable reaches both domains in shift. It changes only between
# shift and capture, and is timed against clk into the pclk registers, since
# the tester drives both clocks in phase.
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "scan enable, changed only between shift and capture and timed against clk into both domains (specification, section 5.3)"

# --------------------------------------------------------------------------
# Outputs and inputs that the interface fixes
# --------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]",
          "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]",
          "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]",
          "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tlast"]
reason = "the result word's bits 63:49 are zero and every result is one beat"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# --------------------------------------------------------------------------
# Ports that the specification leaves without a budget in a mode
# --------------------------------------------------------------------------
# Clock and reset pins are driven like the fabric ports they sit beside.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "presetn"
input_ns = [0.0, 0.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

# Scan pins in functional mode and the functional pins in shift keep the
# budgets of their own interface.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
