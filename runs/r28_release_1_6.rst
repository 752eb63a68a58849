Run 28: release 1.6, the training window and the cross section
===============================================================

Run r27 laid out the RTL of the training window and the cross section and
failed two own checks: the scan chains came out 25.1% apart, and the IR
check's trace missed the cross taps. Commit 3dcd813 puts each carrier's
cross-section state on its lane's clock and declares the taps per carrier.
This run lays out, signs off and hands off that RTL as release 1.6.

What ran
--------

In a fresh clone of 3dcd813: ``make gds`` (about 13 minutes from synthesis
to the filled GDS), then the own checks (``check-layout``,
``check-corner``, ``check-ir``, ``shift-sim``, ``xcheck``,
``bist-netlist``) beside ``signoff run signoff/conversano.toml --record``
(69 minutes), then ``make memory-hold`` and ``make gate-timing``. The new
RTL moves the figures that sign-off compares (91,833 cells against 88,346,
as run r27 had shown with 91,855), so the run wrote ``runs/signoff.csv``
instead of comparing it. The clone was then brought forward to the
documents of the change, the record was committed there as 2b25940, and
``make handoff`` ran at that commit.

Results
-------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2512 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN conversano (not signed off): 27 passed; open: routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the routing check's ``top_layer``, the ``tool:`` row of
``signoff/pending``, tried again with the command's version 1.6d: the 36
signal ports on the bond pads' TopMetal2 pins count as nets above Metal5.
``make check-corner`` finds no signal wire on TopMetal1 or TopMetal2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r25 (release 1.5)
     - Run r28
   * - synthesized cells
     - 88,346
     - 91,833
   * - cell area
     - 2,445,766 um2
     - 2,588,780 um2
   * - wire length
     - 6.07 m
     - 6.36 m
   * - setup slack, slow corner
     - +0.973 ns
     - +0.947 ns
   * - hold slack, fast corner
     - +0.063 ns
     - +0.056 ns
   * - workload power
     - 48.41 mW
     - 49.57 mW
   * - timed and excepted endpoints
     - 214,589 and 70,962
     - 229,538 and 76,922
   * - chain lengths
     - 2,772 to 2,982 (7.0%)
     - 2,947 to 3,202 (8.0%)

Global routing ended with 13 tracks of overflow on 11 gcell edges and none
short of tracks, and detailed routing with no violation. Own checks:
check-layout 14 of 14, check-corner 3 of 3, check-ir 10 of 10 (24,285 of
24,403 registers matched in the workload trace), the chain flush, the
four-state check over 18,432 cycles, and the BIST on the final netlist
(clean and with one stuck cell in each of the nine memories, each 5,125
busy cycles). Sign-off's coverage runs give the bearing monitor's worst
errors: 2.54 degrees in ``bearing_even0``, 0.22 to 1.06 in the overlap
cases and 0.16 and 0.17 in the moving cases.

The workload power's parts come from sign-off's power of each instance
summed by kind of cell: clock tree 23.0 mW, registers 18.3, logic 4.1,
SRAMs 1.9, pads 2.3. The same sums on run r26's layout, which is release
1.5's, give 20.7, 18.0, 4.2, 1.9 and 3.5.

Mutants: the bars are met with survivors 7, 90, 93 and 101. Survivor 7 is
the mutant that runs r25 and r26 numbered 6 (``rtl/bearing.sv:274``,
``!job_active`` stuck at 1 in the bearing unit's job gate enable); the
numbers follow the RTL.

The hand-off set's manifest names "commit 2b2594050bfe clean". Its GDS
hashes to ``d4f429b9...``, ``conversano_chip.v`` to ``6cd81ab2...`` and
``conversano_chip_pg.v`` to ``75f03498...``.

The model figures that the release rests on (``model/measure.py overlap``
at three, four and five lanes, ``--corner``, ``ser``, ``levels``,
``stability``, ``moving``, ``bearing``, ``detection``) were run on the
model of bece343, which the RTL matches in the chip's testbench; the model
notes give them. Before the mend the case generator fails on
``overlap_one_equal`` and ``overlap_one_levels`` (1 of 14 payload symbols
wrong at 150 and 200 kHz) once their pending rows are gone, and with the
mend it passes.

Not run: the kit's extra DRC rule decks.
