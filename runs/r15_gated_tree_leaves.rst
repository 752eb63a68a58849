Run 15: wider leaves below the clock gates
==========================================

Release 1.1 missed the job's target of less cell area than 1.0 on the
routed chip (2,026,269 um2 against 1,974,904 um2, runs r12 and r14), mostly
because its clock tree had grown. This run finds the cause, changes the
clock script, and takes the new layout through the whole sign-off at the
head (commit 5ea6515, RTL and placement as in release 1.1). It is not a
release run, and release 1.1 stays commit 549ba39.

Cause
-----

Run r13 left one idea: feed each gate from higher up its group's tree, so
that the free registers need no delay chains. A trial of it, on the release
placement and judged at the tree step, moved each group's gates onto one
buffer at the group's root, built their feed trees, and then balanced the
free and gated registers of each group with delay cells at the root of the
earlier side. It cut the 16x buffers from 1,089 to 671, but the tree fell
by only 6,500 um2, since 374 more 16x inverters came in. After the trunks
were built, the free registers of each group arrived 0.08 to 0.3 ns after
the gated ones (skew up to 0.92 ns at the tree step with a second balancing
pass), so the idea was dropped.

The count of leaf nets was what set the tree's size. Counted in the final
databases, the tree of 1.1 had 4,358 leaf nets with 4.1 clock pins each and
151,332 um2 of leaf cells, against 3,118 nets with 5.6 pins and 106,101
um2 in 1.0. The clock script built the gated subtrees with the same
clusters as the group trees, of at most 8 pins within 60 um, and a gate's
registers lie spread over its unit, so most of its leaves were only partly
filled. The fix is a cluster span of 120 um for the gated subtrees alone,
with a skew aim of 0.08 ns in place of 0.15 ns, so that the wider leaves do
not add to the group's spread.

The trials were judged at the tree step on the release placement
(clock tree cells counted in the database, with the gates and clock muxes;
cell area without fill, taps, pads and SRAMs; skew is the clock script's
estimate over all of ``clk``):

.. list-table::
   :header-rows: 1

   * - After the tree step
     - Release 1.1
     - Gates fed from the root
     - Leaves of 120 um, aim 0.15 ns
     - Leaves of 120 um, aim 0.08 ns
   * - clock tree cells (um2)
     - 221,433
     - 214,950
     - 169,216
     - 169,810
   * - cell area (um2)
     - 1,999,970
     - 1,989,735
     - 1,913,911
     - 1,912,590
   * - skew (ns, estimate)
     - 0.402
     - 0.485
     - 0.527
     - 0.416

The feed trial with 120 um leaves as well gave the same tree (170,100 um2)
at a skew of 0.518 ns, and with 200 um leaves 159,070 um2 at 0.639 ns, over
the limit before routing. The last column is the change that was kept.

Layout and sign-off
-------------------

``make gds`` at the head rebuilt the tree, routing and GDS in the working
build (0 router violations). Its final DEF equals that of the trial by
SHA-256. The own checks then ran (``check-layout``, ``check-corner``,
``check-ir``, the chain flush, the four-state check, the memory BIST and
``make handoff``, 09:38 to 09:53), and the sign-off command with
``--record``, which wrote ``runs/signoff.csv`` anew, then ``make
memory-hold`` and ``make gate-timing``.

From ``build/signoff/conversano``, 10:15 to 11:01::

   PASS  power        4 of 4 items passed, 1408 s
   OPEN  routing      5 of 6 items passed, 1497 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1570.000 um, ... [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  gatesim      24 of 24 items passed, 1753 s
   PASS  rtl          7 of 7 items passed, 1951 s
   PASS  mutants      2 of 2 items passed, 2180 s
   PASS  drc          3 of 3 items passed, 2187 s
   PASS  lvs          25 of 25 items passed, 2743 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=1.9493e+06 wire_length_um=5.4346e+06 power_mw=45.234 period_ns=8.68 setup_slack_ns=0.61167 hold_slack_ns=0.077536 ...
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the ``tool:`` row, as in every run; the record check
was not applicable because this run wrote the record. All 57 slack items
are met. The smallest setup-type slack is now a recovery check, +0.612 ns
from ``rst_n`` to a down-converter register's reset in shift and capture,
where the reset comes straight from the pad. Every own check passed:
``check-layout`` 14 of 14, ``check-corner`` 3 of 3, ``check-ir`` 10 of 10,
the chain flush through all eight chains, the four-state check (the run
without reset fails as it must), the memory BIST with each of the nine
stuck-cell runs, the memory hold table (worst +0.078 ns, the same BIST
address into lane 3's sample ring) and the clock gates' table (enable
setup +1.96 ns and hold +0.29 ns, test input in shift +2.51 ns setup).
The mutant check left the four survivors of run r14, and coverage is
unchanged (99.8% and 98.7%).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run r09)
     - 1.1 (run r14)
     - Head (this run)
   * - cells in the routed layout, without fill
     - 102,322
     - 97,223
     - 94,640
   * - cell area in the routed layout (um2)
     - 1,974,904
     - 2,026,269
     - 1,949,331
   * - clock tree cells (um2, counted as above)
     - 130,151
     - 221,433
     - 169,810
   * - leaf nets, clock pins per leaf
     - 3,118, 5.6
     - 4,358, 4.1
     - 3,114, 5.7
   * - 16x buffers, 16x inverters in the tree
     - 129, 3,549
     - 1,089, 4,612
     - 1,251, 2,977
   * - hold buffers
     - 1,489 (0.88%)
     - 4,298 (2.17%)
     - 4,042 (2.06%)
   * - ``power_mw`` (func, typical, workload)
     - 172.6
     - 47.5
     - 45.2
   * - clock tree, registers, logic, SRAMs, pads (mW)
     - 65.9, 91.7, 4.5, 1.9, 8.6
     - 23.1, 16.1, 3.8, 1.9, 2.5
     - 21.0, 16.1, 3.7, 1.9, 2.5
   * - worst setup, func and capture, slow corner (ns)
     - +1.106
     - +0.986
     - +1.062
   * - worst setup, shift, slow corner (ns)
     - +1.513
     - +0.771
     - +1.528
   * - worst hold, every mode, fast corner (ns)
     - +0.036
     - +0.030
     - +0.078
   * - clock insertion, func and shift (ns)
     - 2.498, 2.533
     - 2.918, 3.175
     - 2.898, 3.105
   * - skew, worst domain and worst shift group (ns)
     - 0.375, 0.323
     - 0.502, 0.502
     - 0.551, 0.551
   * - SRAM clock pins early against their unit's registers (ns)
     - 0.144
     - 0.094
     - 0.113
   * - IR drop at 1.25 x, func average, VDD and VSS
     - 0.638%, 1.251%
     - 0.372%, 0.325%
     - 0.335%, 0.292%
   * - IR drop at 1.25 x, func worst window, VDD and VSS
     - 0.967%, 1.709%
     - 0.442%, 0.389%
     - 0.439%, 0.389%
   * - IR drop at 1.25 x, shift, VDD and VSS
     - 0.209%, 0.353%
     - 0.253%, 0.246%
     - 0.242%, 0.219%
   * - chain lengths (flops), lockup latches
     - 2,119 to 2,327, 2
     - 2,120 to 2,328, 2
     - 2,120 to 2,328, 2
   * - signal wire length (m)
     - 5.63
     - 5.66
     - 5.43

The power parts of 1.1 and the head are split the same way from sign-off's
instance power (gates, clock buffers and inverters, delay cells and clock
muxes; flops and latches; other cells; SRAMs; I/O cells); run r12's split
of 1.1 put 0.1 mW more into the logic.

The routed cell area is now 1.3% under 1.0's and 3.8% under release 1.1's,
so the job's target of less cell area than 1.0 holds at the head. The
workload power falls from 47.5 to 45.2 mW, 2.2 mW of it in the clock tree,
and the signal wire from 5.66 to 5.43 m. The
worst skew rises from 0.502 to 0.551 ns (shift group 2, limit 0.6 ns),
between early free registers of lane 2 (2.35 ns) and the late gated banks of
the down-converter's oscillators (2.90 ns in func).

A fresh clone of the head with these records (commit 597b4dc) then passed
``.ci/run`` with an empty HOME ("14 passed, 0 failed", 11:05 to 11:26), and
``make signoff`` in the same build (11:26 to 12:34, 4,097 s, exit 0) built
the same final DEF and netlist by SHA-256 and gave SIGNOFF OPEN with 29
checks passed, the record check 18 of 18 against the renewed
``runs/signoff.csv``, and every own check passed.

Mutations of the own checks
---------------------------

The own checks' mutation targets then ran on this layout.
``make check-ir-mutations`` (5 of 5, 828 s) and ``make
check-corner-mutations`` (4 of 4) failed every broken input as they must.
``make check-layout-mutations`` did not at first::

   FAIL mutation memory_clock (251 leaf clock nets of lane 0 with 100 times their wire): real PASS, mutated PASS, exit 1
   14 passed, 1 failed

The mutation slows lane 0's register clocks and leaves out the nets that
clock its memories, so that the memories come early. In this tree four of
the slowed nets clock lane 0's gates and also feed the buffers toward its
memories, so the memories were slowed with the registers. The mutation now
leaves out every net on the way to the memories' clock pins (commit
b98c0b5), and all 15 mutations fail as they must (247 nets slowed). On
release 1.1's layout the changed mutation also fails all 15 (337 nets
slowed).

Not run or not met
------------------

* The routing check's top-layer item stays open, as in every run (a
  ``tool:`` row).
* The kit's extra DRC rule decks were not run on this layout.
* This layout is not released: release 1.1 keeps the tree of runs r12 and
  r14, and the next release run takes this one.
