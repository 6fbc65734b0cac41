# ---------------------------------------------------------------------------
# suricate_cpl.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/suricate_cpl.limits.toml"
design  = "designs/suricate_cpl.json"
patience = 4

[files]
synth = "build/suricate_cpl/synth.v"
odb   = "build/suricate_cpl/final.odb"
gds   = "build/suricate_cpl/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/suricate_cpl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/suricate_cpl.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cpl_slice"
lef  = "build/cpl_slice/views/cpl_slice.lef"
gds  = "build/cpl_slice/final.gds"
lib  = { slow = "build/cpl_slice/views/cpl_slice_SS.lib", typical = "build/cpl_slice/views/cpl_slice_TT.lib", fast = "build/cpl_slice/views/cpl_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Flow insertions
# ---------------------------------------------------------------------------
# The top's own chains are stitched into the placed netlist and ordered
# along the clock tree after it. scan_en is 0 in functional operation.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the top's chains after synthesis"

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------
# Pair 23 carries the register port's own chain and counts from clk_csr, so
# its entries come before the other scan ports'. The stream and register
# ports keep their functional budgets in shift mode, because the wires
# behind them do not scale with the period.
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

# The north inputs cross about 175 um of M7 to the band, so their source
# is taken as BUFx8, as the SDC sets it.
[[timing.port]]
name = "csr_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "rst_csr_n"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_*23]"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The stream and register ports keep their functional budgets in shift
# mode, because the wires behind them do not scale with the period.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "fc_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.4

# ---------------------------------------------------------------------------
# Structure and crossings
# ---------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
         "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
         "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "every register is 16 bits wide, and the interface ignores write data bits 31 to 16"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.core_ack", "u_csr_bridge.request"]
reason = "four-phase register handshake: request into the core, acknowledge back"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_csr_reset.meta", "u_csr_reset.sync_n"]
reason = "register reset synchronizer, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta", "u_core_reset.sync_n"]
reason = "core reset synchronizer, asserted asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.read_hold"]
to = ["u_csr_bridge.csr_rdata"]
reason = "read data held in the core until the synchronized acknowledge loads it"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.acc_addr", "u_csr_bridge.acc_wdata", "u_csr_bridge.acc_write"]
reason = "access held in the register domain while the synchronized request is high"
