Run 07: the filled chip, DRC and LVS clean
==========================================

The frozen RTL went through the whole flow again at commit 96d0207 (``make
gds``, which reran from the floorplan in 9 minutes), with two changes that
run r06's sign-off called for. The project's own checks and ``signoff run
signoff/conversano.toml --record`` then ran whole on that layout
(``build/signoff/final4``), and once more after the pending file lost the
rows that no longer failed (``build/signoff/final5``).

What changed since run 06
-------------------------

* Fill: the GDS step fills Activ, GatPoly and Metal1 to Metal5 with the
  chip's own tiled fill (``flow/fill.py``) in place of the kit's metal-only
  fill. Activ with its GatPoly bars goes everywhere off the cell outlines,
  and each metal is filled in three passes of smaller shapes, outside the
  memories' own layers, the bond pads and the reserved corner. It takes
  about 4 minutes.
* Grid: each TopMetal2 bridge from a north or south VDD pad to the core ring
  is two strips of 29.5 um, 6 um apart, in place of one strip 65 um wide.
  Over 30 um the kit's deck wants slits (Slt.c.TM2).
* Bench: the ``test_mode`` run judges ``adc_bclk`` during shift by when it
  changes (on the 50 ns grid of one shift clock), which holds with the
  chains inserted, in place of counting eight edges, which held only in the
  RTL. The interface specification now states what the flop-driven outputs
  do while the chains shift.
* Sign-off configuration: DRC runs the kit's main rules and density, without
  its extra rule decks (see below).

The layout differs from run r06's only in the bridges, two more antenna
diodes and the filler cells around them: every figure of ``make
check-layout`` and ``make check-ir`` is the same to the last digit shown.

::

   [INFO RSZ-0032] Inserted 1237 hold buffers.   (after the trees)
   [INFO RSZ-0032] Inserted 252 hold buffers.    (at global routing)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Grid: 3 VDD pads on the north and south bridged to the core ring in 2 strips

Density
-------

From the sign-off run's density deck (``drc/density.log``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Run r06 (kit's metal fill)
     - Run 07 (own fill)
     - Limit
   * - Activ
     - 31.28%
     - 37.87%
     - 35 to 55%
   * - GatPoly
     - 10.39%
     - 16.85%
     - at least 15%
   * - Metal1
     - not shown
     - 46.85%
     - 35 to 60%
   * - Metal2
     - 30.50%
     - 38.91%
     - 35 to 60%
   * - Metal3, Metal4, Metal5
     - not shown
     - 47.43%, 49.37%, 51.39%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - not shown
     - 60.56%, 54.62%
     - 25 to 70%
   * - local 800 um windows, Metal2 to Metal5
     - 16 a layer under 25%, lowest 13.8%
     - none under 25%
     - at least 25%

Sign-off
--------

Run ``final4`` (1 h 10 min): every check passed but
``routing``, whose top-layer item stands as a ``tool:`` row, and three
checks that failed only because pending rows no longer matched a failure.

::

   OPEN  routing      5 of 6 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/final/test=test_mode: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 8 items passed
           fail pending/rule/AFil.g: nothing fails under the pending row ...: remove the row
           (the same for GFil.g, M2.j, M*Fil.h and Slt.c.TM2)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 816 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row conversano:record: remove the row

Timing moved by at most 11 ps from run r06: setup +1.106 ns between
registers (func and capture) and +1.513 ns in shift at the slow corner, the
``adc_frame`` output +0.474 ns against its 28 ns budget, hold +0.036 ns at
the fast corner (a BIST address into lane 0's tap store). Static drop is
0.45% on VDD and 0.85% on VSS at the workload's 172.6 mW (limit 1.6%).

The kit's extra rule decks were left out (``decks.extra_rules = false``).
In run r06 they ran flat on one thread, and one of them had not ended after
two hours; a release of a design over 10,000 cells leaves them out too. They
have not been run on this chip.

The mutant check passed with six survivors: the five of run r06 and a
``tclk`` pad input stuck at 0, which the old ``test_mode`` run caught by
counting edges and the new one does not. The bench needs a shift-mode check
that fails when the shift clocks stand still.

The pending file then kept only the top-layer row, and ``final5`` ran whole
again with ``--record`` (49 minutes) on the same layout:

::

   OPEN  routing      5 of 6 items passed
   PASS  lvs          24 of 24 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but the top-layer item, which counts the 36 signal ports
on their TopMetal2 bond pads as nets above Metal5 and stands as a fault of
the check; ``make check-corner`` finds no signal wire above Metal5.

Bench after the run
-------------------

The mutant check of ``final4`` and ``final5`` left six survivors, so the bench
gained checks that the interface specification states: a shift ends with a
whole round of the shift clocks and the outputs then hold; ``clk`` running
during a shift moves nothing (which catches a ``tclk`` input stuck at 0);
chip resets in the last cycles of a BIST leave STATUS at 00000001; a datapath
released half a memory clear before a symbol boundary starts one boundary
later; and a new bench case (``before_start``) whose start word depends on
the first dump after the start. The bench's own cases moved to
``tests/cases/bench``. ``final6`` then ran whole with ``--record`` on the
same layout:

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/mbist.sv:60: u_core.u_mbist.done is never reset
           note: survivor 92 (control): rtl/bearing.sv:166: 'running && curs_valid[c]' stuck at 1 ...

Mutants: 30 of 30 caught in the whole design (one equivalent), 18 of 20 in
control logic (three equivalent). The two survivors are not visible within
the specification: the BIST done flop is cleared by the first ``clk`` edge
of any chip reset, which must last 100 ns with ``clk`` running, and a
cursor sample never waits for the bearing unit with four lanes.

The verdict of ``final6`` is the same as that of ``final5``:

::

   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Rebuilt from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit 2df2fe3, whose synthesis and
placement came from its continuous-integration run, built the clock trees,
routing and GDS, ran the project's own checks and simulations, the hand-off
views and the sign-off command in 72 minutes. Its DEF and netlist equal
those judged above by checksum, every own check gave the same figures, and
the sign-off command compared its figures with ``runs/signoff.csv``:

::

   PASS  record       18 of 18 items passed
   SIGNOFF OPEN conversano (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
