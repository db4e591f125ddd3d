# scan
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "listen"]
reason = "the chain ends drive scan_out, which the tester reads in shift alone; in func and listen the port carries no data"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_core_n", "rst_reg_n"]
reason = "each reset input drives only the asynchronous clears of two-flop reset synchronizers, which release in their own clock. A synchronizer's output falls between two edges of its clock, so a register that it reaches through next-state or load logic can take the fall bit by bit at either edge. Every register whose value in that cycle reaches a port, or whose load another domain's reset masks, takes the reset through a second two-flop synchronizer in its own clock instead, so the reset reaches it at one edge: the whole register side, the core's configuration load, and the ingress's FIFO write and lost mark. Of the other registers that another domain reads, the mode request and the clock selector's enables are single bits, and the rest are read only while the reader is held: the register side masks the result toggle through its own synchronizer of the core reset; the FIFO's read side stays clear until two of its own edges after its view of either reset ends, when the write pointer has been clear since the second clk_adc edge after the fall; the write side stays clear until the second clk_adc edge after the rise, when the read pointer has been clear since the second clk_core edge after the fall; and what the core reads from the FIFO at the fall of an ingress reset is dropped by the fold restart that the first word after that reset causes. Every other register is cleared again or loaded again before its value is used (specification, Resets and crossings)"

# single bits
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.adc_enable", "u_clocks.grant_adc", "u_clocks.pll_enable", "u_core_cfg.mode"]
reason = "clock selector handshake, its state reported to the core and register sides, and the mode request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.send_toggle", "u_core_cfg.held_toggle", "u_core_cfg.send_seen"]
reason = "toggles that announce held configuration and held results, and the core's answer to the configuration"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_fifo.words"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_threshold", "u_regs.send_peak_floor", "u_regs.send_fold", "u_regs.send_mode"]
reason = "configuration held stable while its toggle crosses, taken by the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.held_*"]
reason = "sweep results held stable while their toggle crosses, taken by the register side on the synchronized toggle"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and no register has a field above bit 27"
