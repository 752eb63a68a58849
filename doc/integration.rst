Integration notes
=================

This document is for the engineer who places Conversano-USBL on a board or
in a tester. The pins and registers are defined in :doc:`interface`.

Pad ring
--------

The die is square with fifteen 80 um pad cells on each side between the
corner cells. Pads are numbered clockwise around the die, starting at the
west end of the north side; each side's list below is in that order, and the
pad instances are named by side and number (``u_north_01_iovss``). ``IOVDD`` and
``IOVSS`` are the 3.3 V I/O supply; ``VDD`` and ``VSS`` the 1.2 V core
supply.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - North (west to east)
     - IOVSS, rst_n, VDD, VSS, IOVDD, spi_sck, spi_cs_n, IOVSS, spi_mosi,
       spi_miso, IOVDD, irq, VDD, VSS, IOVSS
   * - East (north to south)
     - IOVDD, tclk, test_mode, scan_en, VDD, scan_in[0], scan_in[1], VSS,
       scan_in[2], scan_in[3], scan_in[4], VDD, scan_in[5], scan_in[6],
       scan_in[7]
   * - South (east to west)
     - IOVSS, scan_out[7], scan_out[6], VSS, scan_out[5], scan_out[4], IOVDD,
       clk, VDD, scan_out[3], scan_out[2], VSS, scan_out[1], scan_out[0],
       IOVSS
   * - West (south to north)
     - IOVDD, adc_data[0], adc_data[1], adc_data[2], IOVSS, adc_data[3],
       adc_data[4], IOVDD, adc_bclk, adc_frame, IOVSS, adc_data[5],
       adc_data[6], adc_data[7], IOVDD

The layout scripts place the pads by these instance names.

Board connections
-----------------

* Tie ``test_mode``, ``scan_en`` and ``tclk`` low. Leave ``scan_in`` tied low
  and ``scan_out`` open.
* ``clk`` comes from the board oscillator that also clocks the ADCs.
* The ADCs take ``adc_bclk`` and ``adc_frame`` as their bit clock and frame
  strobe and return data on ``adc_data``. The chip samples 69.4 ns after the
  edge that launched the data, and allows the ADC and board 30 ns.
* ``irq`` is a level; the host clears its cause by reading the FIFO below
  ``irq_level`` or by clearing the sticky bit.
* ``spi_miso`` is driven at all times, and is 0 while ``spi_cs_n`` is high.
  Give it a line of its own to the host, or put an external tri-state
  buffer in it where the host's MISO line is shared with another slave.

Start-up
--------

1. Hold ``rst_n`` low for at least 100 ns with ``clk`` running, then release
   it. The memory clear runs for 512 cycles.
2. Write ``CONTROL.dp_reset`` = 1, then the configuration registers
   (carrier frequencies, element spacing, step size, burst settings).
3. Write ``CONTROL`` with the lane enables and ``dp_reset`` = 0. The memories
   are cleared again and the datapath starts at the next symbol boundary;
   ``STATUS.running`` shows it.
4. Service ``irq``: read ``FIFO_DATA`` in bursts while ``fifo_level`` is
   above zero.

Memory BIST
-----------

Write ``CONTROL.bist_start`` = 1. The datapath is held in reset, all nine
memories run March C- together through their BIST ports (ten operations on
each of 512 words, one a cycle; the 256-word feedback store idles through the
upper half). ``bist_busy`` stays high for 5,125 cycles, the 5,120 operations
and five cycles that drain the compare stages, and ``irq`` rises 5,128 cycles
after the end of the SPI write that starts it (``make bist-rtl`` on the RTL of
release 1.6 and ``make bist-netlist`` on its final netlist in run r28, which
judge every run by both counts). ``bist_done`` is set
with ``bist_fail`` and ``bist_map`` telling which memory failed. The memories
are then cleared and the datapath starts again; its earlier adaptation is
lost. Enable ``ien_bist`` to have ``irq`` mark the end.

Test protocol
-------------

The tester drives ``test_mode`` = 1 for every test mode. Scan uses eight
chains, two per shift group; group ``g`` holds lane ``g`` and a share of the
shared logic, and shifts on ``shift_clk<g>``, which the chip makes from
``tclk`` (80 MHz): the four groups fire on consecutive ``tclk`` cycles, 12.5 ns
apart, each at 20 MHz, so that no two groups switch at once.

Shift
   Hold ``clk`` low. Raise ``scan_en``; the chip retimes it on the falling
   edge of ``shift_clk3``, so the shift starts one round of the four shift
   clocks after the pin changes. Apply ``scan_in[2g]`` and ``scan_in[2g+1]``
   within 20 ns after a rising edge of ``shift_clk<g>`` (the tester sees
   those edges through the chip's stagger, which restarts when
   ``test_mode`` rises), and sample ``scan_out[2g]`` and ``scan_out[2g+1]``
   in the last 20 ns before the next rising edge of ``shift_clk<g>``.
Capture (launch on capture)
   Lower ``scan_en`` and wait one round of the shift clocks for the retimed
   enable to fall; every group mux then selects ``clk``. Apply two ``clk``
   pulses at 115.2 MHz (launch and capture), hold ``clk`` low again, and shift
   out.

The shift simulation uses
the chain flush pattern (0011 repeated), the usual first test of scan-chain
diagnosis as in *Generation of Transparent-Scan Sequences for Diagnosis of
Scan Chain Faults*; the pattern shows a stuck, inverted or hold-failing
position in every chain.

Resets in test mode come straight from ``rst_n``, bypassing the
synchronizers, so that the tester controls them. Change ``rst_n`` in test
mode only while ``clk``, ``tclk`` and ``spi_sck`` are stopped, because nothing
then synchronizes its release.

The chain order of every chain is part of the hand-off
(``scan_chains.csv``, below), so that a failing position can be found on
the die. A lockup latch adds no shift: a chain of ``length`` flops takes
exactly ``length`` shifts of its group's clock to pass a bit from ``scan_in``
to ``scan_out``.

Hand-off files
--------------

The hand-off set is that of release 1.6 (commit 2b25940, run r28), made
from its final routed layout. ``make handoff`` builds the set into
``build/handoff/`` (or the folder given by ``HANDOFF=``) from the final
routed layout and the committed sources. None of these files is committed.
Each file has its own make rule, so a second call redoes only what changed,
and the manifest is written on every call.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contents and use
     - Limits
   * - ``conversano_chip.gds``
     - The chip with the kit's seal ring and the chip's own fill, exactly the
       GDS that sign-off judged. For the tape-out merge.
     - Fill covers Activ, GatPoly and Metal1 to Metal5, in tiles, off the
       memories, the bond pads and the reserved corner.
   * - ``conversano_chip.v``
     - The final netlist after scan insertion, clock trees and repair, with
       no supply ports. For gate-level simulation with the kit's
       cell models.
     - Leaves out fill, antenna diodes, I/O fillers, corner cells and bond
       pads, as cells with no function. The unused spare cells stand in it
       with their inputs tied and their outputs open.
   * - ``conversano_chip_pg.v``
     - The same netlist with ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
       connected, and every placed instance. For your LVS.
     - The project runs LVS through sign-off on the GDS, not with this
       file.
   * - ``conversano_chip.lef``
     - Abstract of the 2,845 x 2,845 um die: 40 pins, each a 70 um square
       on TopMetal2 at its bond pad, and obstructions on Metal1 to
       TopMetal2.
     - Antenna data gives metal area only, with no gate or diffusion area.
   * - ``conversano_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models in functional mode at the slow (1.08 V, 125 C),
       typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each
       written in a session of its own, with propagated clocks and the
       routed parasitics. For timing the chip on its board or in a
       package model.
     - See the list below the table. Figures that depend on the SRAMs use
       the kit's SRAM Liberty of each corner.
   * - ``conversano_chip.spef``
     - Parasitics of the routed chip. With the netlist and an SDC, for
       timing at the gate level.
     - One RC corner: the kit's single nominal extraction model, used
       for every timing corner.
   * - ``conversano_chip_spef.txt``
     - How the SPEF was extracted: the rules file and its checksum, the
       extraction commands of the flow and its net count.
     -
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - One self-contained constraints file for each mode, read back with
       the netlist when it is written. For timing the netlist in each mode.
     - The reason for each exception is given as a comment in the file, and
       in full in the project's ``constraints/``. ``shift.sdc`` holds a
       Tcl loop, so the reader must run Tcl (OpenSTA does).
   * - ``scan_chains.csv``
     - The order of the eight chains, with the cell and place of every flop
       (format below).
     -
   * - ``pads.csv``
     - The 60 pads from the final layout: side, order, instance, cell,
       signal or supply, direction and bond-pad centre, and the die size.
     - Bond-pad centres are in um from the die's lower-left corner.
   * - ``shift_results.txt``
     - The chain flush (0011) through every chain of the final netlist, as
       ``make shift-sim`` writes it. It names the netlist and chain order
       that it simulated by file name and SHA-256: ``6_final.v`` is
       ``conversano_chip.v`` with one more first line, the layout tool's
       header, and ``scan_chains.txt`` is the flow's chain file from which
       ``scan_chains.csv`` is made.
     - Zero-delay simulation with the kit's cell models.
   * - ``bist_netlist.md``
     - The memory BIST of the final netlist: a clean run, and one run with
       one stuck cell in each of the nine SRAMs, each shown in its own
       ``bist_map`` bit and each with the BIST's length in cycles above, as
       ``make bist-netlist`` writes it. It names the
       netlist as ``shift_results.txt`` does.
     - Functional SRAM models, no timing.
   * - ``manifest.txt``
     - SHA-256 of every other file, and the commit the set was built from
       (marked when the checkout had uncommitted changes). Check a copy
       with ``grep -v '^#' manifest.txt | sha256sum -c``.
     -

The timing models leave out the following, so use the netlist with the SPEF
and the mode's SDC wherever these matter:

* Shift and capture modes. ``test_mode``, ``scan_en`` and ``scan_in`` carry
  no arcs.
* Exceptions given with ``-through`` or ``-to``: the multicycle path to
  ``adc_frame``, the delay bounds and dropped hold checks to ``irq`` and
  ``scan_out``, and the bound from ``spi_cs_n`` to ``clk``. Apply them from
  ``func.sdc``.
* Power. The models carry no leakage or internal power.
* The 10 pF board load. Outputs carry the pad cell's own capacitance limit
  (2.1 pF slow, 4.2 pF typical, 6.5 pF fast), so a check with a 10 pF load
  reports every output.
* The I/O supply. The voltage map gives ``IOVDD`` the core voltage of the
  corner, although the pad models are the 3.0, 3.3 and 3.6 V I/O corners.
* The SRAMs' fast corner is characterized at -55 C, the cells and pads at
  -40 C. The SRAM models are the kit's, so their figures are as good as the
  kit's Liberty.

Chain order format
------------------

``scan_chains.csv`` begins with comment lines (``#``) that give each chain's
group, shift clock, ``scan_in`` and ``scan_out`` pads, flop count and lockup
latches. Then comes one header line and one row for each element, in order
from the ``scan_in`` pad to the ``scan_out`` pad:

.. code-block:: text

   chain,group,shift_clock,kind,position,unload_shift,instance,cell,x_um,y_um,orientation,centre_x_um,centre_y_um
   0,0,shift_clk0,scan_in,,,u_east_06_scan_in_0,sg13g2_IOPadIn,2571.000,1706.000,W,2661.000,1746.000
   0,0,shift_clk0,flop,0,2118,u_core.u_adc.line_shift[6][18]$_DFFE_PN0P_,sg13g2_sdfrbpq_1,368.160,359.100,FN,376.560,360.990

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``, ``group``, ``shift_clock``
     - chain 0 to 7, its shift group (chain / 2) and the clock it shifts on
   * - ``kind``
     - ``scan_in`` (the input pad), ``flop``, ``lockup`` (a latch) or
       ``scan_out`` (the output pad)
   * - ``position``
     - flops only: 0 next to ``scan_in``, length - 1 next to ``scan_out``;
       a lockup latch takes no position
   * - ``unload_shift``
     - flops only: length - 1 - position, the number of shifts after which
       the value this flop holds appears on ``scan_out``
   * - ``instance``, ``cell``
     - the flat instance name as in the netlist, and its cell in the final
       layout (after repair)
   * - ``x_um``, ``y_um``, ``orientation``
     - the placement: the lower-left corner of the placed cell, in um on
       the die
   * - ``centre_x_um``, ``centre_y_um``
     - the centre of the placed cell

The chains hold 2,947, 2,948, 3,201, 3,202, 3,036, 3,037, 2,968 and 2,969
flops in the final layout of release 1.6 (run r28). Chains 4 and 5 each
pass one lockup latch (``scan_lockup_4_1`` and ``scan_lockup_5_1``).

Finding a failing position on the die
-------------------------------------

The flush pattern tells you which chain fails and the value it is stuck at.
To find the position, unload the chain after a known load and note the shift
count after which ``scan_out`` takes the stuck value for good: that count is
the ``unload_shift`` of the faulty position. Look it up in the chain order,
which gives the flop, its cell and its place.

As an example, the shift simulation of the final netlist was run with the
output of one flop of lane 1 forced to 1 (run r07's layout of release 1.0, with the flush
of ``make shift-sim`` unchanged). Only chain 3 failed:

.. code-block:: text

   chain 3: scan_out 1 after shift 2327, expected 0
   stuck: scan_out[3] last changed after shift 826, to 1

Chain 3 is group 1, clocked by ``shift_clk1``, from ``scan_in[3]`` to
``scan_out[3]``, 2,327 flops long. The first wrong flush bit comes out at
shift 2,327, the chain's length, because every bit that leaves the chain
has passed the stuck flop. ``scan_out[3]`` took the value 1 for good after
shift 826, so the ``unload_shift`` is 826 and the position is 2,327 - 1 -
826 = 1,500:

.. code-block:: text

   $ awk -F, '$1==3 && $6==826' scan_chains.csv
   3,1,shift_clk1,flop,1500,826,u_core.u_lane[1].u_eq.u_mul.s2_k1[14]$_DFF_P_,sg13g2_sdfrbpq_1,2418.720,2007.180,FN,2427.120,2009.070

The stuck flop is ``u_core.u_lane[1].u_eq.u_mul.s2_k1[14]$_DFF_P_``, an
``sg13g2_sdfrbpq_1`` centred at 2,427.1, 2,009.1 um, east of lane 1's
memories near the east edge of the core. For a position stuck at 0, the count
is the shift after which ``scan_out`` stays at 0. The count is exact only
when the flops between the fault and ``scan_out`` held the opposite value
before the unload, which a load or a capture of known data gives.

Bond pads
---------

``pads.csv`` gives each pad's bond-pad centre in die coordinates, in the
order of the pad ring table above:

.. code-block:: text

   side,order,instance,cell,signal,direction,bond_pad,bond_x_um,bond_y_um
   north,1,u_north_01_iovss,sg13g2_IOPadIOVss,IOVSS,ground,IO_BOND_u_north_01_iovss,394.000,2740.000
   north,2,u_north_02_rst_n,sg13g2_IOPadIn,rst_n,input,IO_BOND_u_north_02_rst_n,541.000,2740.000

The die is 2,845 x 2,845 um with its lower-left corner at 0, 0 (the outline of
release 1.1, run r11, kept since). The bond
pads are 70 um squares on TopMetal2, 147 um apart along each side.
