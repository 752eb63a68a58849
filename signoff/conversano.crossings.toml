# Clock-domain crossings and asynchronous inputs of Conversano-USBL

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode every reset comes straight from rst_n, bypassing the reset synchronizer so that the tester controls the resets (Integration notes, Test protocol); the tester must move rst_n, like test_mode, only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["adc_data", "spi_mosi"]
modes = ["shift"]
reason = "while the chains shift, the scan enable selects every flop's scan input, so the ADC lines and spi_mosi reach only data pins that are ignored"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["shift"]
reason = "while the chains shift, the select synchronizer's first stage takes its scan input instead of spi_cs_n and feeds the next flop of its chain, and the transaction reset is rst_n alone, so spi_cs_n reaches only data pins that are ignored"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_select_sync.meta"]
reason = "chip select into the two-flop synchronizer on clk that times the status snapshot and arms the SPI side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray"]
reason = "FIFO write pointer in Gray code, brought to spi_sck by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_gray"]
reason = "FIFO read pointer in Gray code, brought to clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.hold_toggle"]
reason = "the SPI write request, a toggle on edge 40, brought to clk by a two-flop synchronizer"

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_test_ctrl.u_reset_sync.*"]
modes = ["func"]
reason = "the chip reset asserts at once and is released to clk through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_data", "u_core.u_spi.hold_toggle", "u_core.u_fifo.read_bin", "u_core.u_fifo.read_gray", "u_core.u_fifo.u_write_sync.*"]
modes = ["func"]
reason = "the write holding register and the FIFO read side take the pad reset, which the interface allows because spi_sck stays low and spi_cs_n high while rst_n is low. After the release the holding register and the read pointer move only inside a transaction that starts once the main domain has armed the SPI side, and the write pointer synchronizer samples a write pointer that stays at zero until the first result word, long after the reset"

# transaction reset
[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_armed"]
reason = "spi_armed lets the transaction reset go once the select synchronizer has seen spi_cs_n high after a chip reset, and then stays set, so the reset is released by the fall of spi_cs_n, which is timed as recovery against spi_sck. This holds only if spi_cs_n is still high at the second clk edge after rst_n rises: a fall before that edge is released by spi_armed itself, up to two clk cycles later"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_data"]
reason = "the write holding register is loaded on edge 40 and then held until the next write's edge 40; clk takes it only on the write strobe of the toggle synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_word*.word"]
reason = "a FIFO word is read only once the write pointer that covers it has come through the Gray pointer synchronizer, and is not written again until its pop has come back through the read pointer synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.snap_*"]
reason = "the status snapshot is taken on the synchronized fall of spi_cs_n, at most 26 ns after it, and held for the transaction; the SPI side loads it on edge 16, at least 770 ns after the fall"

# static inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is tied low on the board and held high by the tester through every test mode, which switches it only with the clocks stopped; each mode's constraints hold it by case analysis"

# configuration read back
[[crossing]]
scheme = "static"
from = ["u_core.u_regs.dp_reset", "u_core.u_regs.lane_en", "u_core.u_regs.irq_level", "u_core.u_regs.ien_bist", "u_core.u_regs.ien_overflow", "u_core.u_regs.mu", "u_core.u_regs.power_floor", "u_core.u_regs.kp_shift", "u_core.u_regs.ki_shift", "u_core.u_regs.detect_level", "u_core.u_regs.cursor", "u_core.u_regs.train_len", "u_core.u_regs.payload_words", "u_core.u_regs.bearing_level", "u_core.u_regs.g_carrier[*].freq_value", "u_core.u_regs.g_carrier[*].spacing_value"]
reason = "configuration registers change only by SPI writes, which land within 8 clk cycles of edge 40 of their own transaction, so a read, which needs a new transaction after at least 100 ns of spi_cs_n high, never overlaps a change"
