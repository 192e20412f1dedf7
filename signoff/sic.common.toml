# Sign-off settings shared by the canceller block and its ECO

# clk_axi is clk_core divided by 2 beside the clock generator, edges aligned
related_clocks = [["clk_axi", "clk_core"]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched in placement; functional outputs and timing hold scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesized netlist has them open"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_axi to clk_core flip-flops"

# Scan ports get a fifth of their chain's clock period outside the block
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

# Functional ports keep their functional budgets while scan shifts
[[timing.port]]
name = ["cv_*"]
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.0, 8.7]

# Responses are OKAY (00) or SLVERR (10), never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# Registers are 32-bit words, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide and word-aligned"

# Crossings between clk_conv and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_out.rd_gray", "u_fifo_out.wr_gray", "u_fifo_rx.rd_gray", "u_fifo_rx.wr_gray", "u_fifo_tx.rd_gray", "u_fifo_tx.wr_gray", "u_fifo_out.rd_bin[2]"]
reason = "Gray-coded FIFO pointers, two flip-flops in the reading domain; the top bit of a Gray count equals the top bit of its binary count, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.flush_ack", "u_pairing.flush_req", "u_pairing.cause_overflow", "u_pairing.cause_pair_err"]
reason = "four-phase flush handshake; the cause flags are held stable while flush_req is high"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_tx.g_entry[*].entry_data", "u_fifo_rx.g_entry[*].entry_data", "u_fifo_out.g_entry[*].entry_data"]
reason = "FIFO words are written in the source domain and read only after the synchronized write pointer has passed them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1"]
reason = "core reset, asserted and released on clk_core by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_conv_n"]
to = ["u_reset_conv.stage1"]
reason = "converter reset, asserted and released on clk_conv by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_axi.stage1"]
reason = "AXI reset, asserted and released on clk_axi by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_conv.stage2"]
reason = "the converter reset reaches the core side of the FIFOs through a synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2"]
reason = "the core reset reaches the converter side of the FIFOs through a synchronizer on clk_conv"
