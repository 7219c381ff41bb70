[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fec_phy"
lef = "build/fec_phy/fec_phy.lef"
gds = "build/fec_phy/final.gds"
lib = { slow = "build/fec_phy/fec_phy_SS.lib", typical = "build/fec_phy/fec_phy_TT.lib", fast = "build/fec_phy/fec_phy_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, so the RTL leaves scan_in unread and scan_out tied low"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile_shift.sdc"]

# PORT BUDGETS
# Scan ports take the link layer's budget in both modes. In shift mode the functional ports keep their
# func budgets, since the locked entries name the func mode only.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "serdes_rx_*"
modes = ["shift"]
input_ns = [0.0, 0.710]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "serdes_tx_*"
modes = ["shift"]
output_ns = [0.0, 0.710]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# COVERAGE
[[coverage.exclude]]
module = "delay_buffer"
text = ["head_leaves && tail_kept"]
reason = "one phy's syndrome records are at least 10 cycles apart and the head's two writes finish within 8, so the second status entry is never full when the head leaves"

[[coverage.exclude]]
module = "reg_block"
text = ["else if (sum[32])"]
reason = "saturation needs 2^32 events on one counter, which no bench run of 40 s can reach; a write only clears it"

# CROSSINGS
# At the top only the register port crosses between mgmt_clk and core_clk. The partitions'
# crossings are judged in the partition's own sign-off run.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level", "u_reg_block.acknowledge_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.held_write", "u_reg_block.held_addr", "u_reg_block.held_wdata"]
to = ["u_reg_block.command_write", "u_reg_block.command_addr", "u_reg_block.command_wdata"]
reason = "the request's fields, held still from request_start until the acknowledge returns, and taken into core_clk only on the synchronized request's first cycle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.response_data"]
to = ["u_reg_block.reg_rdata"]
reason = "the read data register, loaded in core_clk with the command one cycle before the acknowledge level rises and held until the next request; mgmt_clk loads it only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset, synchronized into core_clk and then pipelined to every partition and group of top logic"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_reg_block.u_mgmt_reset.stage1", "u_reg_block.u_mgmt_reset_core.stage1"]
reason = "asynchronous management reset, synchronized into mgmt_clk and into core_clk for the handshake's core side"

[[crossing]]
scheme = "reset"
from = ["register_rst_n"]
to = ["u_reg_block.u_core_reset_mgmt.stage1"]
reason = "the synchronized core reset holds the handshake's mgmt_clk side through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["register_rst_n", "rx_rst_n", "tx_rst_n"]
to = ["g_phy[*].u_phy.core_rst_n", "g_phy[*].u_phy.rx_rst_n", "g_phy[*].u_phy.tx_rst_n"]
reason = "reset pins of the hardened partition, which synchronizes each reset into core_clk, rx_clk and tx_clk itself; those synchronizers pass the partition's own crossings check"
