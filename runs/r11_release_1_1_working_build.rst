Run 11: final layout of release 1.1 in the working build
=========================================================

This run is the whole sign-off of the clock-gated chip's final layout in
the working build, at commit c7a928c (RTL frozen at 1fccc55): the layout
to the GDS, the project's own checks and simulations, the hand-off set, the
sign-off command with ``--record`` (which wrote ``runs/signoff.csv`` anew),
``make memory-hold`` and ``make gate-timing``. It is not the release run of
1.1, which must start from a fresh clone first thing in a session.

Three runs led to it. Each found something that the next one fixed.

* The first whole run (commit 493b2c1) gave SIGNOFF FAIL on two checks
  besides the record. The RTL check stopped, because the FIFO's sixteen
  words, each on its own gated clock, formed a memory with sixteen write
  clocks that its reader could not map (``$mem_v2``). Each word now has a
  register of its own (commit 1fccc55, the last RTL change). The own IR
  check stopped on its shift case (``3984 cells of group 0 are not on its
  shift clock``), since it followed the shift clock through buffers only; it
  now passes the functional gates, which the test input holds open.
* The second (commit 1ee6f0f, stopped after the own layout check) used a
  chain order that kept each gate's flops together. That cut the hold
  buffers from 4,103 to 1,573 and the routed cell area by about 18,000 um2,
  because few chain hops crossed between subtrees of different insertion.
  The layout check found lane 3's sample ring 0.209 ns early against its
  registers in shift (limit 0.2 ns), so the memory clocks now aim at
  0.05 ns before their registers at placement, not 0.1 ns.
* The third whole run (commit b16ac8c) passed every own check, but
  sign-off's gate-level bench failed the test_mode run of the final
  netlist::

     fail final/test=test_mode: fails from seed1, seed2, seed3, ones:
          BENCH FAIL frame 2 opened after 19 bit periods, expected 32

  In the gate-by-gate order ``adc_frame``'s flop stood right before
  ``adc_bclk``'s in chain 0, so the shift raised ``adc_frame`` at an
  ``adc_bclk`` rise, which the testbench's ADC model takes for a frame. The
  chains are ordered by location again, as in 1.0 (commit c7a928c).

Two trials of the clock tree's leaf cells (``-sink_clustering_buffer`` with
8x inverters, and a ``-buf_list`` without the 16x cells) were judged at the
tree: the first made the tree larger (221,433
against 203,585 um2), and the second raised the skew at placement from 0.44
to 0.57 ns and missed setup on ``adc_bclk`` by 0.014 ns. Neither was kept.

Verdict
-------

From ``build/signoff/conversano``::

   OPEN  routing      5 of 6 items passed, 828 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1570.000 um, ... [open: tool: ...]
   PASS  power        4 of 4 items passed, 1280 s
   PASS  rtl          7 of 7 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  lvs          25 of 25 items passed, 2339 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The chip is not signed off. The one open item is the routing check's
top-layer item, the ``tool:`` row of ``signoff/pending``, which fails as in
runs r07 and r09. The record check was not applicable because this run
wrote the record. Every own check passed: ``make check-layout`` 14 of 14,
``check-corner`` 3 of 3, ``check-ir`` 10 of 10, the chain flush through all
eight chains, the four-state check after reset and the memory BIST on the
final netlist, ``make memory-hold`` and ``make gate-timing``. The goals of
the locked limits hold, the die area among them (8,094,025 um2 against at
most 8,357,881 um2).

Release 1.0 against 1.1
-----------------------

The 1.0 figures are those of its release run (r09) and, for the parts of
the power and the windowed IR drop, of sign-off's power check and the own
IR check run again on 1.0's final layout in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - instances after synthesis (sign-off's ``synth_cells``)
     - 86,876
     - 74,842
   * - cells in the routed layout, without fill
     - 102,322
     - 97,223
   * - cell area in the routed layout (um2)
     - 1,974,904
     - 2,026,269
   * - core and die (um)
     - 2,185 x 2,189, die 2,891
     - 2,142 x 2,143, die 2,845
   * - utilization at freeze (after scan, of the core less the corner)
     - 51.73%
     - 52.14%
   * - ``power_mw`` (func, typical, workload)
     - 172.6
     - 47.5
   * - clock tree, registers, logic, SRAMs, pads (mW)
     - 65.9, 91.7, 4.5, 1.9, 8.6
     - 23.1, 16.0, 3.9, 1.9, 2.5
   * - worst setup, func and capture, slow corner (ns)
     - +1.106
     - +0.986
   * - worst setup, shift, slow corner (ns)
     - +1.513
     - +0.771
   * - worst output setup (ns)
     - +0.474 (``adc_frame``)
     - +1.507 (``scan_out[1]`` in func)
   * - worst hold, every mode, fast corner (ns)
     - +0.036
     - +0.030
   * - clock insertion, func and shift (ns)
     - 2.498, 2.533
     - 2.918, 3.175
   * - skew, worst domain and worst shift group (ns)
     - 0.375, 0.323
     - 0.502, 0.502
   * - SRAM clock pins early against their unit's registers (ns)
     - 0.144
     - 0.094
   * - hold buffers (share of cell area)
     - 1,489 (0.88%)
     - 4,298 (2.17%)
   * - IR drop at 1.25 x, func average, VDD and VSS
     - 0.638%, 1.251%
     - 0.372%, 0.325%
   * - IR drop at 1.25 x, func worst window, VDD and VSS
     - 0.967%, 1.709%
     - 0.442%, 0.389%
   * - IR drop at 1.25 x, shift, VDD and VSS
     - 0.209%, 0.353%
     - 0.253%, 0.246%
   * - chain lengths (flops)
     - 2,119 to 2,327 (8.9%)
     - 2,120 to 2,328 (8.9%)
   * - lockup latches
     - 2
     - 2
   * - signal wire length (m)
     - 5.63
     - 5.66
   * - verdict
     - SIGNOFF OPEN, 29 passed, routing open (``tool:``)
     - SIGNOFF OPEN, 28 passed, routing open (``tool:``), record not applicable

Instances by unit, after synthesis and in the routed layout (the routed
counts include the buffers, tree and repair cells that drive one unit only,
as ``make unit-map`` attributes them):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 synthesis
     - 1.1 synthesis
     - 1.0 routed
     - 1.1 routed
   * - lanes 0 to 3 (each, with their two SRAMs after synthesis)
     - 9,653 to 9,716
     - 8,678 to 8,710
     - 10,776 to 10,919
     - 10,416 to 10,491
   * - decision unit
     - 15,660
     - 13,368
     - 16,919
     - 15,531
   * - bearing unit
     - 12,576
     - 11,513
     - 15,211
     - 15,196
   * - down-converter
     - 9,015
     - 8,233
     - 12,158
     - 12,472
   * - ADC interface
     - 1,746
     - 561
     - 2,305
     - 1,362
   * - feedback store logic
     - 3,596
     - 2,596
     - 4,097
     - 3,460
   * - registers and FIFO
     - 3,020
     - 1,296
     - 3,630
     - 2,565
   * - SPI
     - 1,134
     - 1,169
     - 1,226
     - 1,306
   * - memory BIST
     - 905
     - 916
     - 1,046
     - 1,315
   * - test and datapath control
     - 201
     - 204
     - 355
     - 383
   * - core glue, or cells of no single unit
     - 241
     - 199
     - 2,001
     - 1,877
   * - instances (cells and SRAMs, without pads and fill)
     - 86,849
     - 74,815
     - 102,331
     - 97,232

Power
-----

The workload power falls from 172.6 mW to 47.5 mW (72.5% less),
against the target of at most 120.8 mW. The registers' own power falls
from 91.7 to 16.0 mW and the clock tree's from 65.9 to 23.1 mW, since
most banks are clocked in a few percent of the cycles. The pads' power
falls from 8.6 to 2.5 mW because the scan outputs, which follow the last
flop of each chain in functional mode, toggle less. The own IR check's
power rests on propagated activity and stays higher (103.6 mW before
scaling, against 200.8 mW for 1.0).

Cell area
---------

The routed cell area is 2,026,269 um2 against 1,974,904 um2 for 1.0
(2.6% more), so the job's target of less cell area is missed, while the
instance count falls from 102,322 to 97,223 in the routed layout and
from 86,876 to 74,842 after synthesis:

.. list-table::
   :header-rows: 1

   * - Cells (routed layout)
     - 1.0 (um2)
     - 1.1 (um2)
   * - logic
     - 570,739
     - 501,640
   * - flops and latches
     - 1,107,207
     - 1,109,235
   * - clock tree
     - 129,936
     - 213,627
   * - clock gates
     - 109
     - 7,635
   * - hold buffers
     - 17,386
     - 43,948
   * - other buffers and inverters
     - 149,527
     - 150,183

The logic loses the hold multiplexers, but the clock tree grows by more:
each of the 244 gates has a subtree of its own, mostly of 16x inverters at
the leaves, and the tree delays the free registers to the insertion of the
gated ones. The hold buffers grow too, on the chain hops between gated and
free registers of one group, whose clocks now differ more. Ordering the
chains gate by gate cut them (above), but broke the test_mode run, so the
miss stands as an open item.

What was not run
----------------

The kit's extra DRC rule decks were not run on this GDS. The release run
of 1.1 and its ``make handoff`` from a fresh clone have not been made.
