Run 26: release 1.5 rebuilt with the BIST's length judged
=========================================================

The memory BIST with stuck cells ran only on the final netlist, which
continuous integration does not build, so a march that never wrote a 1 (the
BIST's element counter stepping down) passed every CI step. Commit d41ae5b
adds the BIST on the RTL to CI (``make bist-rtl``), judges every BIST run by
its length as well as its fail map, and shows both on broken copies of the
RTL (``make bist-rtl-mutations``). The RTL is unchanged, so this run rebuilds
release 1.5 from a fresh clone of cb4703d and signs it off again, to see the
new length check pass on the final netlist.

What ran
--------

``make gds`` then ``make signoff`` in a fresh clone of cb4703d: synthesis to
the filled GDS in about 30 minutes, the own checks, the sign-off command
(70 minutes) and the hand-off set.

Results
-------

SIGNOFF OPEN, 28 passed; open: routing's ``top_layer`` item, the ``tool:``
row of ``signoff/pending`` (36 signal ports on the bond pads' TopMetal2
pins counted as nets above Metal5, with the command's version 1.6d). The
record compared 18 of 18 figures against run r25's and passed: setup slack
+0.973 ns, hold +0.063 ns, 48.406 mW, 88,346 synthesized cells, cell area
2,445,766 um2, wire 6.07 m, 70,962 excepted endpoints.

The BIST on the final netlist (``bist_netlist.md``): the clean run and the
nine stuck-cell runs pass, each with ``bist_busy`` high for 5,125 cycles
and ``irq`` 5,128 cycles after the SPI write. Own checks: check-layout 14 of
14, check-corner 3 of 3, check-ir 10 of 10, the chain flush and the
four-state check pass.

The hand-off set's manifest names "commit cb4703d5acd1 clean". Its
``conversano_chip.v`` (``414c5238...``) and ``conversano_chip_pg.v``
(``d92c30f7...``) are run r25's. Its GDS hashes to ``411ca2de...``, not
r25's ``d6eff145...``: the GDS header carries the time the file was
written; the two GDS files' content was not compared.

A clean clone of cb4703d passed ``.ci/run`` with an empty HOME, "17 passed,
0 failed", 2,569 s in its steps beside this run; the two BIST steps took 18
and 55 s. A first attempt of that CI run with the whole environment cleared
lost the kit's path and failed in ten steps; it says nothing of the project.

Sign-off's mutant check left survivors 6, 90, 93 and 101, as in run r25.

Not run: the kit's extra DRC rule decks.
