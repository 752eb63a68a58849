Run 17: release 1.2
===================

Release 1.2 is commit 80e46bc. Its base layout is frozen at 28cb384, and
its ECO's chip is that base with the bearing fix made in metal on 73 spare
cells (run r16). The clone was made and the run started in the first minute
of a session, at 20:11, in a fresh folder:

* ``.ci/run`` with an empty HOME, 20:11 to 20:28 (1,018 s): "16 passed,
  0 failed".
* ``make signoff`` in the same build, 20:28 to 22:42 (8,016 s), exit 0: the
  base from the placement of that CI run to the GDS, its own checks and
  simulations, its sign-off, memory hold and clock-gate tables; then ``make
  eco`` on the base's routed database, the same own checks of the ECO's
  chip, the front-end mask comparison, the ECO's sign-off, the twelve locked
  runs on the ECO's netlist, and its memory hold and clock-gate tables.
* ``make handoff`` in the same build (1 s), which only wrote the manifest
  again.

The kit's extra DRC decks were started beside it twice, on the working
build's ECO GDS and then on the release build's, and were stopped both
times when free memory fell under 8 GB, so that the release run kept its
memory. They were started again at 22:44 on the release build's ECO GDS,
once the release run had ended, and passed (below).

The base's final DEF and the ECO's final DEF equal those of the working
build and of run r16's fresh clone by MD5 (``5420fcb2...`` and
``374d1cf2...``). The hand-off GDS has the length of the working build's
and differs from it in 2,028 bytes, the date stamps of its library and
structure records. The netlists of the hand-off set equal run r16's by
SHA-256.

Verdicts
--------

From ``build/signoff/conversano`` and ``build/eco/src/build/signoff/conversano_eco``
of the release build::

   OPEN  routing      5 of 6 items passed, 1138 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1570.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  lvs          25 of 25 items passed, 2481 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 478 s
   OPEN  routing      5 of 6 items passed, 1155 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1570.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2461 s
   PASS  lvs          25 of 25 items passed, 2652 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN conversano-eco (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

Neither configuration is signed off. In both, the one open item is the
routing check's top-layer item, the ``tool:`` row of ``signoff/pending``,
tried again with the command's version 1.6d, which is still the installed
one. It fails as in runs r07 to r16, and ``make check-corner`` finds no
signal wire on TopMetal1 or TopMetal2 on either layout. Every other check
passed. The record check found all 18 figures of the base and all 19 of
the ECO's chip within their margins of ``runs/signoff.csv`` as it stood at
the release commit (run r16's figures).

The ECO's goals: ``bench_max_bearing_error_deg`` 1.21 (at most 3),
``nets_rerouted`` 156 (at most 200), symbol time 1,111 cycles, loop 9
cycles and the die area. Its ``[frozen]`` table found no change to ports,
clock tree, base layers, pins, pin order, outline, TopMetal1 or TopMetal2,
and ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0. The locked runs on the ECO's netlist::

   PASS  bench        17 of 17 items passed, 33 s
   PASS  gatesim      24 of 24 items passed, 965 s
   SIGNOFF PARTIAL conversano-eco (not signed off): 2 passed; not run: lock, design, ...

The ``lock`` check is not applicable in the release folder, since no
locked set lies beside it. A second clone of 80e46bc placed where the locked
set is found ran ``signoff run signoff/conversano.toml --only lock`` and
passed: 0 of 64 locked files missing or changed, 0 pending rows off the
locked list. The ECO's own copy has no locked files, and ``make eco-copy``
stops on a patch that touches ``tb/``.

Own checks
----------

Every own check passed on both layouts, with the figures of run r16:
``make check-layout`` 14 of 14, ``check-corner`` 3 of 3, ``check-ir`` 10 of
10, the chain flush through all eight chains, the four-state check after
reset (and the run without reset failing as it must), memory BIST on the
final netlist with each of the nine stuck-cell runs found in its own map
bit, the memory hold table and the clock-gate table. The mask comparison
read the 18 front-end layers of both GDS files::

   18 front-end layers compared in 88 s
   PASS every front-end layer equal

The ECO script reported::

   ECO: 73 spare cells used in 13 groups
   ECO: 151 nets routed again, 73 of them new
   ECO: wire of those nets 4900.5 um before, 26614.8 um after, 21714.3 um added

Extra DRC decks
---------------

``make eco-drc-extra DRC_CORES=15`` ran the kit's extra rule decks on the
ECO's GDS of the release build, through ``signoff/extra_drc/conversano.toml``,
from 22:44 to 01:58 with nothing beside it::

   PASS  drc          3 of 3 items passed, 11633 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 863 KLayout rules, density; markers in .../extra_drc_eco/drc
           note: not counted: 816 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: drc_violations=0
   SIGNOFF PARTIAL conversano (not signed off): 1 passed; not run: lock, design, ...

Every part ended with no marker. Part extra0 (the front-end, pad,
seal-ring and device rules) took 11,629 s of the run, LU.c and LU.c1
(extra4) about 4,900 s, and the rest under 2,500 s each. The 816 Pad.fR
markers lie inside the kit's pad cells, as in every whole run. The verdict
is PARTIAL because ``--only`` ran the DRC check alone.

Before and after
----------------

Release 1.1 is its release run r14. Power parts are sign-off's clock,
sequential, combinational, macro and pad power at the workload (func,
typical corner). Cell area counts every placed standard cell, the spare
cells included.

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
   * - instances after synthesis
     - 74,842
     - 74,842
     - 74,902 (patched RTL, for equivalence only)
   * - workload power ``power_mw`` (mW)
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
   * - worst output setup, slow corner (ns)
     - +1.51
     - +1.80
     - +1.80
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
     - 0.328%, 0.287% at 121.03 mW
     - 0.328%, 0.287% at 121.06 mW
   * - IR drop at 1.25 x, worst window, VDD and VSS
     - 0.442%, 0.389%
     - 0.418%, 0.388% at 103.71 mW
     - 0.418%, 0.388% at 103.75 mW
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
     - +2.03, +0.30
     - +2.415, +0.239
     - +2.412, +0.239
   * - ``[frozen]``: cells added, removed, resized, moved; nets routed again
     - \-
     - \-
     - 0, 0, 0, 0; 156
   * - bearing error of the new cases (degrees)
     - \-
     - fail (16.41, 9.26, 13.24; run r16)
     - 0.59, 0.20, 1.21
   * - coverage, lines and branches
     - 99.8%, 98.7%
     - 99.76%, 98.71%
     - 99.76%, 98.72%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%
     - 96.7%, 85%
   * - sign-off verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 29 passed

The base counts one check fewer than 1.1 because its lock check is not
applicable in the release folder. The four mutants that survive in both
are those of run r14 (5, 90, 93 and 101). The bench's twelve runs took 124 s
on the base's RTL and 129 s in the locked runs on the ECO's netlist.

Hand-off set
------------

``make handoff`` wrote 16 files and the manifest::

   # Built from commit 80e46bc6e30b1940b24634f472fe2682908f75a4 (branch main), clean
   f577490762fb555c73429b31bef3e82cc19b50df1cede202e1a9f30739713724  conversano_chip.gds
   a110b784dae65ec7b8901624fd0c17c6402540099d32dd92cf4729c05a1c73f6  conversano_chip.v
   5146b5060077b6b1022f2527e6366d766c74709f21e370b9e8c8f7896779b213  conversano_chip_pg.v

Not run or open
---------------

* The routing check's top-layer item is open in both configurations, as
  above.
* The base's cell area with spares is 0.5% over release 1.0's 1,974,904
  um2, and 0.6% under it without them.
* ``make check-ir-mutations`` and the other mutation targets are outside
  ``make signoff`` and were not run again.
* The four parity flops are on no scan chain, and at a cursor of 29 and
  above the even parity class keeps its old bearing error (run r16).
