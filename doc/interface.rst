Interface
=========

Conversano-USBL is seen from outside through three ports: the ADC port on the
west edge, the SPI slave port with its interrupt on the north edge, and the
test port on the east and south edges. This document gives every pin, every
register, the SPI protocol, the FIFO word formats and the effect of each
reset, fully enough to write a testbench from it. Numbers that the
specification derives (rates, schedule, arithmetic) are in the specification.

Pins
----

All signal pins pass through the kit's I/O cells (``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut16mA`` for outputs). Minimum input and output delays
are 0 ns. Every output is specified into a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Function
   * - ``adc_data[7:0]``
     - in
     - west
     - ``adc_bclk``
     - serial data of ADC lines 0 to 7, MSB first; line ``l`` carries element
       ``2l`` in bits 31..16 of a frame and element ``2l+1`` in bits 15..0
   * - ``adc_bclk``
     - out
     - west
     - ``clk`` / 8
     - bit clock, 14.4 MHz, forwarded; the ADC launches after each rising edge
   * - ``adc_frame``
     - out
     - west
     - ``adc_bclk``
     - frame strobe, high across one rising edge of ``adc_bclk`` every 32
   * - ``spi_sck``
     - in
     - north
     - own
     - SPI clock, up to 20 MHz, idle low (mode 0)
   * - ``spi_cs_n``
     - in
     - north
     - ``spi_sck``
     - chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - data from the host, sampled on rising edges
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - data to the host, launched on rising edges, 0 when not sending
   * - ``irq``
     - out
     - north
     - static
     - interrupt, active high, level
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``clk``
     - in
     - south
     - own
     - main clock, 115.2 MHz
   * - ``tclk``
     - in
     - east
     - own
     - test clock, 80 MHz, only needed with ``test_mode`` high
   * - ``test_mode``
     - in
     - east
     - static
     - 0 in the field (board tie), 1 on the tester
   * - ``scan_en``
     - in
     - east
     - ``shift_clk0``
     - scan shift enable, retimed on chip
   * - ``scan_in[7:0]``
     - in
     - east
     - shift group
     - scan chain inputs, chains ``2g`` and ``2g+1`` belong to shift group ``g``
   * - ``scan_out[7:0]``
     - out
     - south
     - shift group
     - scan chain outputs; outside shift each follows the last flop of its
       chain, so leave them open on the board

In the field ``test_mode``, ``scan_en`` and ``tclk`` are tied low. With
``test_mode`` low the chip ignores ``tclk`` and ``scan_en`` entirely, whatever
state its test logic powered up in.

While the chains shift (``test_mode`` and the retimed ``scan_en`` high) every
flop moves chain data on its group's shift clock, and ``clk`` has no effect
even if it runs. The outputs driven by flops (``adc_bclk``, ``adc_frame``,
``spi_miso``, ``irq``) then carry chain data, and each changes only at rising
edges of one shift clock, 50 ns apart. Shifting runs in whole rounds of the
four shift clocks: the first rising edge of ``tclk`` after ``test_mode`` rises
is a pulse of ``shift_clk0``, and ``scan_en`` is sampled at the end of each
``shift_clk3`` pulse. Once it has been sampled low, the outputs hold until
``clk`` runs again. Their functional values return after the capture and a chip
reset.

ADC port
--------

The chip is the timing master. ``adc_bclk`` is ``clk`` divided by 8 (four
cycles high, four low). ``adc_frame`` changes on falling edges of
``adc_bclk``. A frame starts at the rising edge of ``adc_bclk`` at which
``adc_frame`` is high: the ADC then drives bit 31 of the new frame, and drives
each following bit after each following rising edge. The chip samples each
bit on the next rising edge, so bit 0 of a frame is sampled on the rising edge
that starts the next frame. A frame is 32 bit periods (256 ``clk`` cycles,
one sample of every element, 450 kSps).

Both outputs run whenever ``rst_n`` is high, also during a datapath reset
and during BIST. The first rising edge of ``adc_bclk`` (``t`` = 0 in the
specification) comes on the third rising edge of ``clk`` after ``rst_n``
rises, and sees ``adc_frame`` low. The first frame starts 256 ``clk`` cycles
later. Counting frames from that one as set 0, set ``k`` enters the
down-converter in the main-clock frame ``k + 2`` (see the specification,
*Sample timing*).

SPI slave
---------

The port is mode 0: ``spi_sck`` idles low, the host changes ``spi_mosi``
after falling edges and the chip samples it on rising edges. The chip
launches ``spi_miso`` on rising edges, so the host samples each ``spi_miso``
bit on the rising edge after the one that launched it. Every transaction
starts with ``spi_cs_n`` falling while ``spi_sck`` is low, and ends with
``spi_cs_n`` rising while ``spi_sck`` is low. Edges are counted from 1 at the
first rising edge after ``spi_cs_n`` falls.

The first byte is the command: bit 7 is 1 for a read and 0 for a write, bits
6..0 are the register address. All bytes and words are sent MSB first.

Write
   Edges 1 to 8 carry the command, edges 9 to 40 the 32 data bits. The write
   is committed on edge 40 and reaches the register within 8 ``clk`` cycles
   after that edge. A transaction that ends before edge 40 writes nothing.
   Bits after edge 40 are ignored. ``spi_miso`` stays 0.

Read
   Edges 1 to 8 carry the command and edges 9 to 16 a turnaround byte whose
   ``spi_mosi`` value is ignored. The chip launches data bit 31 on edge 16
   and bit ``31-k`` on edge ``16+k``; the host samples bit 31 on edge 17 and
   bit 0 on edge 48. For ``FIFO_DATA`` the transfer goes on: the next word's
   bit 31 is launched on edge 48, and word ``w`` (from 0) occupies edges
   ``16+32w`` to ``47+32w``. For every other address the register is sent
   once and later bits are 0.

``spi_miso`` is 0 whenever ``spi_cs_n`` is high and whenever no data bit is
being sent.

Transaction rules
   * Minimum ``spi_cs_n`` high time between transactions: 100 ns.
   * The first rising edge may come 20 ns after ``spi_cs_n`` falls (the input
     budget); the chip's transaction logic leaves its reset when
     ``spi_cs_n`` falls.
   * ``spi_sck`` must be low and ``spi_cs_n`` high while ``rst_n`` is low.
   * After ``rst_n`` rises, ``spi_cs_n`` must stay high until 5 ns after the
     second rising edge of ``clk`` at the pin. The main domain arms the port
     on the first edge at which its two-flop synchronizer shows ``spi_cs_n``
     high, so a fall before that edge can arm the port in the middle of the
     transaction, which is then decoded from a later edge rather than
     ignored. The 5 ns cover the clock tree and the synchronizer.
   * Consecutive writes are accepted back to back; the holding register is
     free again 8 ``clk`` cycles after edge 40, well before the next write
     can reach its edge 40.

Registers
---------

Addresses are 7 bits; every register is 32 bits. Unlisted addresses read 0
and ignore writes. Reserved bits read 0. ``C`` is ``NUM_LANES``, the number of
carriers and equalizer lanes (4 in this chip).

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - R
     - [31:16] 0xC05A, [15:8] revision 0x01, [3:0] ``C``
     - 0xC05A010\ ``C``
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``dp_reset``, [1] ``bist_start`` (reads 0), [8+c] ``lane_en[c]``
     - 0
   * - 0x02
     - ``STATUS``
     - R, W1C
     - [0] ``clear_busy``, [1] ``running``, [2] ``bist_busy``, [3]
       ``bist_done``, [4] ``bist_fail``, [5] ``overflow``, [6] ``irq``,
       [12:8] ``fifo_level``, [26:16] ``bist_map``
     - 0x0000_0001 while the memory clear runs
   * - 0x03
     - ``IRQ_CTRL``
     - RW
     - [4:0] ``irq_level``, [8] ``ien_bist``, [9] ``ien_overflow``
     - 0
   * - 0x04
     - ``EQ_CTRL``
     - RW
     - [7:0] ``mu``, [23:8] ``power_floor``, [27:24] ``kp_shift``, [31:28]
       ``ki_shift``
     - 0x8301_0060
   * - 0x05
     - ``BURST_CTRL``
     - RW
     - [4:0] ``detect_level``, [12:8] ``cursor``, [23:16] ``train_len``,
       [31:24] ``payload_words``
     - 0x045F_0C16
   * - 0x06
     - ``BEARING_CTRL``
     - RW
     - [5:0] ``bearing_level``
     - 0x0000_0008
   * - 0x07
     - ``FIFO_DATA``
     - R
     - next result word, popped by the read
     - 0x7FFF_FFFF when empty
   * - 0x08+c
     - ``FREQ[c]``
     - RW
     - carrier phase increment per sample, f / 450 kHz x 2^32
     - 50, 100, 150, 200 kHz (0x1C71_C71C, 0x38E3_8E39, 0x5555_5555,
       0x71C7_1C72) and 25 kHz (0x0E38_E38E) for c = 4
   * - 0x0F
     - ``PERF``
     - R
     - [10:0] ``symbol_cycles``, [19:16] ``loop_cycles``
     - 0
   * - 0x10+c
     - ``SPACING[c]``
     - RW
     - [7:0] element spacing in wavelengths, unsigned, LSB 1/256
     - 0x20, 0x40, 0x60, 0x80 and 0x10 for c = 4 (an array of half a
       wavelength at 200 kHz)

Field notes:

* ``dp_reset`` holds the datapath in reset while it is 1 (see *Resets*).
* Writing 1 to ``bist_start`` starts the memory BIST unless it is already
  running; see the integration notes for its use. A BIST started while the
  datapath runs resets the datapath at once, as ``dp_reset`` does: a pass
  under way is lost, the FIFO keeps its words, and the datapath starts again
  after the BIST and a memory clear.
* ``lane_en[c]`` enables lane ``c``; a change takes effect at the next symbol
  boundary. A disabled lane runs no pass, writes no samples, detects nothing
  and sends nothing. While a lane is disabled in a running datapath, its
  carrier's burst state, loop, taps, ring and dump count are held as well,
  so a burst open at the disable goes on from where it stopped when the lane
  is enabled again. The symbols sent in between are missed, and the
  reference model does not cover a change of ``lane_en`` while the datapath
  runs, so the words of such a burst are free.
* ``clear_busy`` is 1 from the start of any datapath reset (``dp_reset``, a
  running BIST or a chip reset) to the end of the memory clear that follows
  it. ``running`` is 1 once the datapath has started at a symbol boundary.
* ``bist_done`` and ``overflow`` are sticky and are cleared by writing 1 to
  their bit of ``STATUS``; writing 1 to ``bist_start`` also clears
  ``bist_done``, ``bist_fail`` and ``bist_map``. The other ``STATUS`` bits
  ignore writes.
* ``bist_map`` bit ``2c`` is lane ``c``'s tap store, bit ``2c+1`` its sample
  ring, bit ``2C`` the shared feedback store.
* ``irq`` = (``irq_level`` != 0 and ``fifo_level`` >= ``irq_level``) or
  (``ien_bist`` and ``bist_done``) or (``ien_overflow`` and ``overflow``).
* ``symbol_cycles`` is the longest time any lane has taken for one symbol
  (pass start to the last tail write), and ``loop_cycles`` the longest time
  from a combiner register load to the loop phase update, both since the
  datapath last started. ``loop_cycles`` is measured at every service,
  whether or not the loop runs. Both read 0 from a datapath reset until
  their first measurement after the next start, and both are read from the
  snapshot, like ``STATUS``.
* ``cursor`` values above 29 act as 29.
* ``train_len`` of 0 acts as 1 and above 95 as 95; ``payload_words`` of 0
  means a burst carries no payload word.
* ``kp_shift`` and ``ki_shift`` are used as written in every service.
  ``mu`` is doubled up to 255 while a burst is acquired (burst symbols
  before 96) and halved in the payload, as the specification's decision
  unit section gives; the register reads back the values written.
* ``mu``, ``power_floor``, ``kp_shift``, ``ki_shift`` and the burst fields
  other than ``detect_level`` are read by the decision unit once per symbol
  of each carrier, at its service. ``cursor`` is also read by each lane at
  the start of its pass. ``detect_level`` is read by each lane's detector
  once for every dump of its carrier, when it compares the dump's count with
  it, 10 ``clk`` cycles after the dump of element 15 (in cycle ``t + 10`` for
  that dump in cycle ``t``). ``FREQ[c]`` is read once per frame at carrier ``c``'s
  mixer slot, and ``SPACING[c]`` and ``bearing_level`` at the start of
  carrier ``c``'s bearing computation. A write that lands between two reads
  applies wholly from the next one, so no unit ever uses half of an old and
  half of a new value.

Status reads come from a copy that the main clock domain takes two to three
``clk`` cycles after ``spi_cs_n`` falls, when the fall has passed its
synchronizer, so all fields of one read belong to the same ``clk`` cycle.
``ID``, ``CONTROL`` and the configuration registers are read directly (they
change only by SPI writes, which cannot overlap a read).

Result FIFO
-----------

The FIFO holds 16 words. The decision and bearing units write it in the
``clk`` domain; the SPI side reads it. ``fifo_level`` counts the words that
the main domain knows to be unread; a pop becomes visible there within four
``clk`` cycles after the end of its edge.

Pop
   A word is popped on the edge after the one that launched its bit 0 (edge
   48 for the first word, ``48+32w`` for word ``w``). A transaction that ends
   earlier pops nothing, so the same word is read again by the next read.
Empty
   If the FIFO holds no word when a word's bit 31 is due, the chip sends
   0x7FFF_FFFF for that word and pops nothing. A word written while a read is
   under way is sent by the next word slot of that read at the earliest. A
   word written to an empty FIFO before rising edge ``14+32w`` of a read is
   sent in slot ``w`` at the latest, and one written before ``spi_cs_n``
   falls in slot 0.
Full
   A word that meets a full FIFO is dropped and ``overflow`` is set. When the
   decision unit and the bearing unit write in the same cycle, the decision
   unit's word goes first and the bearing word follows one cycle later;
   neither is lost unless the FIFO is full.

Words
~~~~~

Bit 31 tells payload words from the rest. ``c`` is the carrier (3 bits).

.. list-table::
   :header-rows: 1

   * - Word
     - [31]
     - [30:28]
     - [27:26]
     - [25:0]
   * - payload
     - 1
     - c
     - (part of decisions)
     - [27:0]: 14 decisions, the oldest in [27:26]; each is {I<0, Q<0}
   * - burst start
     - 0
     - c
     - 00
     - [25:21] match count, [20] dump parity, [19:0] symbol number
   * - bearing
     - 0
     - c
     - 01
     - [25] valid, [24:15] azimuth, [14:7] elevation, [6:0] magnitude
   * - empty
     - 0
     - 7
     - 11
     - all ones (the word 0x7FFF_FFFF, never written to the FIFO)

Azimuth is in units of 360/1024 degrees, counter-clockwise from the array's
row axis (elements 0 to 3). Elevation is in units of 90/256 degrees above the
array plane; 255 stands for 89.6 degrees and over. Magnitude is the bit length
of the largest pair-product sum component; ``valid`` is 1 when it is at least
``bearing_level``.

For each carrier the words come in this order: burst start, the payload words
in symbol order, then the bearing word of that burst. The bearing word takes
about 350 cycles after the burst's last symbol, so when the next burst of the
same carrier is detected at the very next symbol its start word may come
first; the order of those two words is free. Words of different
carriers interleave in the order in which their events happen; a testbench
should compare each carrier's words in order and leave the interleaving free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Clears
     - Leaves alone
   * - chip
     - ``rst_n`` low (asynchronous assertion)
     - 100 ns, with ``clk`` running
     - everything: registers, FIFO and both pointers, SPI side, datapath,
       BIST, ADC timing; then the memory clear runs
     - nothing
   * - datapath
     - ``dp_reset`` = 1, or a running BIST
     - one ``clk`` cycle
     - down-converter, lanes, decision, feedback store, bearing; then the
       memory clear runs
     - registers, FIFO and its words, SPI side, ADC timing, BIST results
   * - transaction
     - ``spi_cs_n`` high
     - 100 ns
     - the SPI command, bit counter and read shift register
     - the write holding register, the FIFO read pointer, registers

Effect on each port:

.. list-table::
   :header-rows: 1

   * - Port
     - During chip reset
     - During datapath reset and memory clear
     - During transaction reset
   * - ``adc_bclk``, ``adc_frame``
     - held low
     - run
     - run
   * - ``adc_data``
     - ignored
     - ignored (samples discarded)
     - no effect
   * - SPI
     - ignored, ``spi_miso`` 0
     - works; reads ``STATUS.clear_busy`` 1 and ``running`` 0; FIFO reads
       return words written before the reset
     - ``spi_miso`` 0
   * - ``irq``
     - low
     - follows ``STATUS``
     - follows ``STATUS``
   * - ``scan_out``
     - last flop of each chain, no function outside shift
     - last flop of each chain
     - last flop of each chain

After any memory clear the datapath starts at the next symbol boundary, and
``running`` rises. After a chip reset that is the boundary at the start of
main-clock frame 18. No sample is taken, no pass runs and no word is written
before ``running`` is 1.

A transaction under way when a chip reset ends is ignored until ``spi_cs_n``
rises. An SPI write that completed its edge 40 before a datapath reset still
lands in its register; a FIFO read under way during a datapath reset goes on
normally.
