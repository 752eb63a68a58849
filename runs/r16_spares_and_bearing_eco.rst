Run 16: spare cells and the bearing fix as a metal-only ECO
===========================================================

This run builds both parts of release 1.2 at the head and takes each through
its sign-off: the base layout, which is release 1.1's RTL (frozen at
1fccc55) with the clock script of run r15 and 81 groups of spare cells, and
the ECO's chip, which makes the bearing fix on that base by metal alone. The
base's layout inputs are those of commit 28cb384. It is a working build, not
a release run: release 1.1 stays commit 549ba39.

Spare cells
-----------

The placement script lays a grid of 11 x 11 squares of 194.7 x 194.8 um over
the rows and puts one group in every square whose centre lies outside the
reserved corner and every SRAM with its 40 um halo: 81 groups, 40 squares
left out. Each group is 23 cells on two rows, 35.5 um wide, 266.7 um2, fixed
and marked dont_touch before global placement. In all they are 1,863 cells
and 21,604 um2, 1.1% of the routed cell area. Repair, the tree and fill
worked round them, and all 1,863 cells and their 486 tie nets came through
to the final DEF unchanged. ``make check-floorplan`` counts them apart from
the netlist's utilization (52.13%) and holds their grid, cell mix, ties and
keep-outs; its mutation test fails on a base without spares, a group
without its XOR, a spare in the reserved corner, a tie cell with 9 loads and
a spare flop on a functional clock (7 of 7).

The bearing fix
---------------

The reference model's sweep ran before and after the tap rule
(``model/measure.py bearing`` on the unchanged and the patched model, at 12
carrier phases, at the cases' cursor and at 13, with arrivals as committed
and half a symbol earlier; the same sweep at cursors 28 and 29 for the
limit). Worst azimuth / elevation error in degrees by case and class of
``p + cursor``; a dash marks a broadside burst:

.. list-table::
   :header-rows: 1

   * - Case
     - even, before
     - even, after
     - odd, before
     - odd, after
   * - ``echo_bearing``
     - 2.5 / 2.8
     - 0.4 / 0.0
     - 0.4 / 0.0
     - 0.4 / 0.0
   * - ``echo_far``
     - \- / 0.4
     - \- / 0.7
     - \- / 0.7
     - \- / 0.7
   * - ``doppler``
     - 0.9 / 3.8
     - 0.1 / 0.1
     - 0.1 / 0.1
     - 0.1 / 0.1
   * - ``workload``
     - 129.8 / 34.7
     - 3.8 / 1.5
     - 3.8 / 1.5
     - 3.8 / 1.5
   * - ``dp_restart``
     - 6.9 / 1.5
     - 0.5 / 0.5
     - 0.5 / 0.5
     - 0.5 / 0.5
   * - ``weak``
     - 0.4 / 0.3
     - 0.4 / 0.1
     - 0.4 / 0.1
     - 0.4 / 0.1
   * - ``repeated``
     - 0.4 / 0.2
     - 0.4 / 1.3
     - 0.4 / 1.3
     - 0.4 / 1.3
   * - ``lanes3``
     - 0.5 / 2.4
     - 0.9 / 1.1
     - 0.9 / 1.1
     - 0.9 / 1.1
   * - ``lanes5``
     - 20.5 / 5.4
     - 6.4 / 1.9
     - 6.4 / 1.9
     - 6.4 / 1.9
   * - ``bearing_even0``
     - 16.8 / 2.3
     - 0.6 / 0.5
     - 0.6 / 0.5
     - 0.6 / 0.5
   * - ``bearing_odd1``
     - 9.3 / 3.7
     - 0.1 / 0.2
     - 0.2 / 0.2
     - 0.2 / 0.2
   * - ``bearing_cursor28``
     - 13.2 / 4.6
     - 0.6 / 1.9
     - 0.6 / 1.9
     - 0.6 / 1.9

With the rule every echo case (``echo_bearing``, ``echo_far``, ``doppler``)
is within 3 degrees in both classes up to a cursor of 28. At cursor 29 the
tap cannot move, and ``doppler`` keeps 3.8 degrees of elevation in the even
class. The tap study of every tap 0 to 31 found ``cursor + 3`` the best
single tap of the even class (0.7 degrees worst on the echo cases, against
3.8 at ``cursor + 2`` and 17.9 at ``cursor + 4``) and ``cursor + 2`` of the
odd class. ``lanes5``'s 25 kHz lane and ``workload``'s 200 kHz beacon at 60
degrees of elevation stay above 3 degrees in both classes, with either
rule. Three new cases come from
the model's generator: ``bearing_even0`` (parity 0 at cursor 12),
``bearing_odd1`` (parity 1 at cursor 13) and ``bearing_cursor28``, each
with two bursts on lanes 1 and 3 in both classes. On the base RTL each fails
on its words and on the bearing monitor::

   bearing error: carrier 3 bearing 36c24b11 is 16.41 degrees off, above 3.0
   BENCH FAIL carrier 3 word 2 is 36c24b11 bearing ... azimuth 388 elevation 150 magnitude 17,
     expected 36abcd92 ... azimuth 343 elevation 155 magnitude 18

and ``bearing_odd1`` and ``bearing_cursor28`` read 9.26 and 13.24 degrees in
the same way. On the patched RTL they pass with worst errors of 0.59, 0.20
and 1.21 degrees. The patched model changes 7 of the 116 expected words of
the committed cases, all bearing words, each closer to the true direction
(``build/eco/changed_words.txt``, written by ``make eco``):

.. list-table::
   :header-rows: 1

   * - Case, line
     - Old word, azimuth / elevation
     - New word, azimuth / elevation
     - True
   * - ``dp_restart``, 9
     - 37b45717, 306.6 / 61.2
     - 37ab5517, 300.2 / 59.8
     - 300 / 60
   * - ``echo_bearing``, 5
     - 36034297, 2.1 / 46.8
     - 36004018, 0.0 / 45.0
     - 0 / 45
   * - ``lanes3``, 15
     - 0637478f, 38.7 / 50.3 (magnitude 15)
     - 062a3697, 29.5 / 38.3 (magnitude 23)
     - 30 / 40
   * - ``lanes3``, 19
     - 272a3197, 209.5 / 34.8
     - 272a3217, 209.5 / 35.2
     - 210 / 35
   * - ``lanes5``, 23
     - 372ab217, 209.9 / 35.2
     - 372ab196, 209.9 / 34.8
     - 210 / 35
   * - ``lanes5``, 25
     - 4799da18, 287.9 / 63.3
     - 47aad718, 299.9 / 61.2
     - 300 / 60
   * - ``workload``, 25
     - 37b0d618, 304.1 / 60.5
     - 37aad598, 299.9 / 60.1
     - 300 / 60

The ECO
-------

The RTL change adds a start-parity register per lane in the decision unit,
loaded at the lane's burst start pulse, and moves each lane's tap
comparator to ``cursor_sample + 1`` where the parity equals the cursor's
parity below tap 31. Synthesis of the patched RTL gives 74,902 instances
(74,842 before). The gate map puts it on spares: per lane 15 gates (three
inverters, three NAND2, three NOR2, two AOI21, two XOR2, two XNOR2) and a
copy of the inverter that fed both the comparator and the register's hold
path, plus a spare flop and a MUX2 for the parity, and one 4x buffer for the
service parity. The ECO script's summary::

   ECO: 73 spare cells used in 13 groups
   ECO: 151 nets routed again, 73 of them new
   ECO: wire of those nets 4900.5 um before, 26614.8 um after, 21714.3 um added

The four parity flops (``spare_5_5_flop``, ``spare_6_5_flop``,
``spare_6_6_flop`` and ``spare_7_5_flop``) join leaf nets of the decision
unit's ungated clock with 2 or 3 sinks each. The router cured antennas by
metal alone (0 net and 0 pin violations after the ECO), and every path
through a touched net meets setup and hold at the slow and fast corners in
the ECO's log. Sign-off's ``frozen`` check against the base's DEF: 0 cells
added, removed, resized or moved, 156 nets routed again (the router moved
5 untouched neighbours), and the clock tree changed only by the 4 spare flops
that the exception allows. ``make compare-masks`` finds no XOR shape on any
of the 18 front-end layers of the two GDS files; its mutation test fails on
a GDS with one cell moved by a site and passes on one with a Metal2 square
added (3 of 3). The ECO's equivalence check against the patched RTL's
synthesis passes.

Sign-off
--------

The base, ``signoff run signoff/conversano.toml --record`` on the base's
final layout::

   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

The ECO's chip, ``signoff run signoff/conversano_eco.toml --record`` in the
patched copy::

   SIGNOFF FAIL conversano-eco (not signed off): 27 passed; failed: routing, goals; not
   applicable: lock, rebuilt, levels, faults, record

Both failures were faults of the configuration. The pending row of the
routing check's top-layer item was keyed to the base's name, so the same
``tool:`` item failed under the ECO's name; ``signoff/pending`` now holds a
row for ``conversano-eco``. The bearing-error goal measured nothing, because
sign-off takes figures from the design's own bench and the new cases ran as
an extra bench. The patched design's bench now runs them beside nine of the
twelve runs, under a top ``eco_tb`` that holds the bench and the monitor (a
``bind`` counts as reaching inside the design). The three runs that they
displace run in the second benches, and ``make eco-signoff`` runs all twelve
of the checkout's runs on the patched RTL and the ECO's netlist as well
(``-D design=design_locked.json``). A partial run of the new setting
(``--only design,bench,goals``) passed the bench and gave
``bench_max_bearing_error_deg`` = 1.21 against the goal of 3; the twelve
locked runs passed on the patched RTL (``--only design,bench``).

A fresh clone of ecd36e7 then ran ``make signoff`` end to end (synthesis,
the base to the GDS, its own checks and sign-off, ``make eco``, the ECO's own
checks, mask comparison and sign-off, the locked runs on the ECO's netlist,
and the hand-off set). It rebuilt the same base and ECO DEFs as the working
build (by MD5), and gave::

   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: lock,
   frozen, rebuilt, levels, faults
   SIGNOFF OPEN conversano-eco (not signed off): 29 passed; open: routing; not applicable:
   lock, rebuilt, levels, faults

with ``record`` 18 of 18 and 19 of 19 against ``runs/signoff.csv``, the
ECO's goals 5 of 5 (``bench_max_bearing_error_deg`` 1.21 against 3,
``nets_rerouted`` 156 against 200), and ``frozen`` 9 of 9 with no change to
ports, clock tree, base layers, pins, pin order, outline, TopMetal1 or
TopMetal2 beyond the four spare flops. The checkout's twelve locked runs
passed on the patched RTL (``bench`` 17 of 17) and on the ECO's netlist and
synthesis (``gatesim`` 24 of 24). Every own check passed on both layouts.
The run took 8,580 s and exited 0, and its hand-off manifest reads::

   # Built from commit ecd36e705aacc52abd3af08bc8e931d2c4e5009f (branch main), clean
   db88c7d913f86df80e7c382f636011c7ef6120d7a34e175e2cee91bd227f6ade  conversano_chip.gds
   a110b784dae65ec7b8901624fd0c17c6402540099d32dd92cf4729c05a1c73f6  conversano_chip.v
   5146b5060077b6b1022f2527e6366d766c74709f21e370b9e8c8f7896779b213  conversano_chip_pg.v

The ECO's rows of ``runs/signoff.csv`` come from its sign-off with
``--record`` in the patched copy (``--only bench,size,placement,routing,power,slack,exceptions,clocks``
and then ``constrained``), since the first whole run's rows were lost when
``make eco-copy`` wrote the copy again.

The ECO's ``lock`` check is not applicable, since the copy has no locked
files to compare; ``make eco-copy`` stops when the patch touches ``tb/``
(seen once on a patch that adds a file there), and the base's lock check
passes.

Figures
-------

Release 1.1 is its release run r14. Power parts are sign-off's clock,
sequential, combinational, macro and pad power. Cell area counts every
placed standard cell, the spare cells included.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run r14)
     - 1.2 base
     - 1.2 ECO's chip
   * - cells in the routed layout
     - 97,223
     - 97,478
     - 97,478
   * - cell area (um2)
     - 2,026,269
     - 1,984,170 (1,962,566 without spares)
     - 1,984,170
   * - spare cells: count, area, used
     - none
     - 1,863, 21,604 um2, 0
     - 1,863, 21,604 um2, 73 in 13 groups
   * - workload power ``power_mw``
     - 47.5
     - 46.2
     - 46.2
   * - clock tree, registers, logic, SRAMs, pads (mW)
     - 23.1, 16.0, 3.9, 1.9, 2.5
     - 21.1, 16.0, 3.9, 1.9, 3.3
     - 21.1, 16.0, 3.9, 1.9, 3.3
   * - worst setup, func and capture, slow corner (ns)
     - +0.986
     - +0.958
     - +0.958
   * - worst setup or recovery, shift, slow corner (ns)
     - +0.771
     - +1.161
     - +1.161
   * - worst hold, every mode, fast corner (ns)
     - +0.030
     - +0.075
     - +0.073
   * - clock insertion, func and shift (ns)
     - 2.918, 3.175
     - 3.052, 3.084
     - 3.054, 3.086
   * - skew, worst domain and worst shift group (ns)
     - 0.502, 0.502
     - 0.528, 0.401
     - 0.530, 0.400
   * - SRAM clock pins early against their unit's registers (ns)
     - 0.094
     - 0.135
     - 0.133
   * - hold buffers (share of cell area without spares)
     - 4,298 (2.17%)
     - 4,250 (2.17%)
     - 4,250 (2.17%)
   * - IR drop at 1.25 x, func average, VDD and VSS
     - 0.372%, 0.325%
     - 0.328%, 0.287%
     - 0.328%, 0.287%
   * - IR drop at 1.25 x, worst window, VDD and VSS
     - 0.442%, 0.389%
     - 0.418%, 0.388%
     - 0.418%, 0.388%
   * - IR drop at 1.25 x, shift, VDD and VSS
     - 0.253%, 0.246%
     - 0.202%, 0.199%
     - 0.202%, 0.199%
   * - chain lengths (flops)
     - 2,120 to 2,328 (8.9%)
     - 2,120 to 2,328 (8.9%)
     - 2,120 to 2,328 (8.9%)
   * - signal wire length (m)
     - 5.660
     - 5.570
     - 5.591
   * - memory pin hold, worst (ns)
     - +0.030
     - +0.075
     - +0.073
   * - clock gates, worst setup and hold at GATE (ns)
     - \-
     - +2.415, +0.239
     - +2.412, +0.239
   * - ``[frozen]``: cells added, removed, resized, moved; nets routed again
     - \-
     - \-
     - 0, 0, 0, 0; 156
   * - bearing error of the new cases (degrees)
     - \-
     - fail (16.41, 9.26, 13.24)
     - 0.59, 0.20, 1.21

Own checks on both layouts: ``make check-layout`` (14 of 14), ``make
check-corner`` (3 of 3), ``make check-ir`` (10 of 10), the chain flush, the
four-state check, memory BIST on all nine SRAMs (each of nine stuck cells
found), ``make memory-hold`` and ``make gate-timing``; on the ECO's chip
also ``make compare-masks``. The four-state check of the ECO's netlist
judges the four clocked spare flops, and fails on a copy with one flop's
reset put back on its tie. A clean clone at f5a3950 passed ``.ci/run``
(16 passed, 0 failed).

Not run or open
---------------

* The release run of 1.2 (``make signoff`` in a fresh clone of the release
  commit, started first thing in a session) has not been made.
* The kit's extra DRC decks (``make eco-drc-extra``) have not run on the
  ECO's GDS.
* The four parity flops are on no scan chain, so test patterns must treat
  them as unknown (integration notes).
* At a cursor of 29 and above the even parity class keeps its old bearing
  error (the specification's bearing section).
* Base cell area with spares is 0.5% over release 1.0's 1,974,904 um2, and
  0.6% under it without them.
