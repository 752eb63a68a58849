Run 10: first layouts with clock gating
=======================================

Release 1.1 gates the clocks of the register banks that load rarely
(commit 1b1c01e, 244 gates). This record covers the first synthesis and
layouts of that RTL in the working build, the clock-tree fix they called
for, the trial of holding each lane in its floorplan channel, and a hold
miss that sign-off found on a scan input.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 (cells)
     - 1.1 (cells)
   * - each lane (0 to 3)
     - 9,651 to 9,714
     - 8,676 to 8,708
   * - decision unit
     - 15,660
     - 13,368
   * - bearing unit
     - 12,576
     - 11,513
   * - down-converter
     - 9,015
     - 8,233
   * - feedback store
     - 3,595
     - 2,595
   * - ADC interface, FIFO, registers
     - 1,746, 1,967, 1,053
     - 561, 705, 591
   * - SPI, BIST, datapath and test control, core glue
     - 1,134, 905, 163, 38, 240
     - 1,169, 916, 166, 38, 198
   * - instances without pads
     - 86,849
     - 74,815
   * - cell area with SRAMs and pads (um2)
     - 3,061,040
     - 2,963,882

The register count is 17,426 in 1.0 and 17,455 in 1.1 (``ring_enable``,
``early_next`` and ``step_angle`` in the bearing unit, ``primed`` in the
BIST, ``tap_din_cleared`` in each lane). The floorplan script sized the
core from the new netlist, 2,142 x 2,143 um for 52% (1.0: 2,185 x 2,189 um),
and the die to 2,845 um (1.0: 2,891 um).

Clock trees through the gates
-----------------------------

The first tree built the group trees and the subtrees below the gates in
one call of the tree builder. It balanced each gate's clock pin as a plain
sink, so the registers behind the gates came 0.6 to 1.0 ns after the free
ones::

   Clock: clk group 0    4245 pins  insertion 1.840 to 3.321 ns  mean 2.839  skew 1.481
   Clock: clk all       17364 pins  insertion 1.758 to 3.378 ns  mean 2.810  skew 1.620

The gates' clock pins arrived at 1.77 to 2.03 ns, level with the free
registers, and their registers 0.6 to 1.0 ns later. The clock script now
builds the subtrees below the gates first and the group trees after them,
so that the builder sees each gate's insertion when it balances the group::

   Clock: clk group 0    4245 pins  insertion 2.468 to 2.868 ns  mean 2.710  skew 0.399
   Clock: clk all       17364 pins  insertion 2.458 to 2.899 ns  mean 2.700  skew 0.441

On the routed layout the layout check measured 2.866 ns of insertion in
func and 3.210 ns in shift, 0.531 ns of skew on ``clk`` and at most
0.495 ns in a shift group (limits 3.5 and 0.6 ns).

Lanes in their channels
-----------------------

In the placement without lane regions, lanes 1 and 2 keep 48% and 27% of
their cells in their channels, lane 0 only 8% (its centre of mass at
1,455, 2,000 um, in the centre column) and lane 3 only 1% (at 2,052,
1,301 um, in the centre band), as in 1.0. Two trials held lanes in their
channels by inclusive placement regions, from the sample ring's top edge to
the tap store's bottom edge and from the memories' outer edge to 120 um
past their inner edge, in builds of their own:

.. list-table::
   :header-rows: 1

   * - Placement
     - HPWL after detailed placement (um)
     - Global route
   * - free (kept)
     - 4,264,244
     - 347 tracks over the adjusted capacity on 304 edges, all with free tracks
   * - all four lanes in their channels
     - 5,873,381 (+38%)
     - overflow of 112,516 tracks; stopped
   * - lanes 0 and 3 in their channels
     - 5,325,927 (+25%)
     - not run

A lane exchanges data every cycle with the shared units in the centre (the
decision unit, the bearing unit and the feedback store), and the placer
puts its logic between its memories and those units. Held in the channels,
the lanes' logic packs to about 80% of the channel rows, and their wires to
the centre grow. Neither trial helps, so the placement stays free and the
lane regions were not committed. Timing was not compared, because the
trials did not reach a routed layout.

Scan input hold
---------------

Sign-off's slack check on the first routed layout (``--only`` with slack,
clocks, electrical, sdc, constrained, exceptions and power) failed one
item::

   fail hold/shift/fast_1p32V_m40C: -0.031422 ns (at least 0), scan_in[0] to
        u_core.u_ddc.g_ring[0].acc_i[14][18]$_DFF_PN0_/SCD; 1 of 53536 endpoints miss

Chain 0 starts in the down-converter's ring in the west band, far from the
east scan pads, and its first flop is gated, so its clock arrives later
than a free flop's. The layout tool timed the same path on the routed
layout at +0.14 ns with both corners loaded and with the fast corner alone,
so the gap is in the extraction, not in the corners. The layout flow's
constraints now hold the scan inputs to a minimum input delay 0.3 ns below
the tester's, and the flow repairs them with that margin.

The same run gave the workload power of the gated chip, 48.7 mW against
172.65 mW for 1.0; run r11 has the figures of the final layout.
