Run 23: release 1.4
===================

Release 1.4 is commit e238654. Its layout is that of run r22. A fresh clone
of 7d96d39 ran ``make gds`` from synthesis to the GDS (02:05 to 02:22). Its
final DEF and netlist equal the working build's by MD5 (``eb536dab...`` and
``89bc1251...``). The clone was then brought forward to e238654, whose
commit changes only the record of figures, the pending list and the
pictures, none of them an input of the flow, and then:

* ``make signoff``, 02:32 to 04:27, exit 0: the own checks and
  simulations of the layout (no stage of the flow was redone), the sign-off
  command, the memory hold and clock-gate tables, and the hand-off set.

* ``make handoff``, within ``make signoff``: 16 files, manifest "Built from
  commit e238654afc2d... (branch main), clean". The GDS is ``6a0a4986...``,
  ``conversano_chip.v`` ``892f29ab...`` and ``conversano_chip_pg.v``
  ``7515a340...``.

A clean clone of 7d96d39 passed ``.ci/run`` with an empty HOME, "15 passed,
0 failed" (its mutant check 96.7% and 85%, coverage 99.8% of lines and
98.7% of branches).

Verdict
-------

From ``build/signoff/conversano`` of the release build::

   PASS  bench        17 of 17 items passed, 362 s
   PASS  slack        57 of 57 items passed, 880 s
   PASS  clocks       30 of 30 items passed, 1305 s
   OPEN  routing      5 of 6 items passed, 2157 s
   PASS  power        4 of 4 items passed, 2617 s
   PASS  ir           2 of 2 items passed, 3223 s
   PASS  gatesim      24 of 24 items passed, 3417 s
   PASS  lvs          25 of 25 items passed, 4697 s
   PASS  mutants      2 of 2 items passed, 4767 s
   PASS  drc          3 of 3 items passed, 5211 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The chip is not signed off. The one open item is the routing check's
top-layer item, the ``tool:`` row of ``signoff/pending``, tried again with
the installed version 1.6d: the 36 signal ports on their bond pads'
TopMetal2 pins are counted as nets above Metal5, and ``make check-corner``
finds 0 signal wires on TopMetal1 or TopMetal2. The lock check is not
applicable in the clone, which has no locked set beside it; ``signoff lock``
in the working checkout passes.

Every figure of the record equals run r22's (``setup_slack_ns`` 1.043,
``hold_slack_ns`` 0.064928, ``power_mw`` 48.235, ``cell_area_um2``
2.4513e6). Sign-off's own IR check reads 0.146% (VDD) and 0.135% (VSS) at
the workload's 48.2 mW. The mutant check leaves survivors 6, 90, 93 and 101
(93.3% of all mutants and 80.0% of the control mutants caught by the own
bench alone), coverage is 99.8% of lines and 98.7% of branches, and the
bearing monitor's worst error over the ten cases with true bearings is 2.54
degrees (``bearing_even0``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - 14 of 14: clock skew 0.412 ns (func), group skew 0.399 ns, insertion
       3.036 ns (func) and 3.103 ns (shift), SRAM clocks at most 0.097 ns
       early, hold buffers 1.92%, chains 2,772 to 2,982 flops (7.0%), 2
       lockup latches, TopMetal2 closest pair 5.00 um
   * - ``make check-corner``
     - 3 of 3: no cell or Metal1 to Metal5 shape in the corner, no signal
       wire on TopMetal1 or TopMetal2
   * - ``make check-ir`` (1.25 x, fed from the pads)
     - 10 of 10: func 0.404% VDD, 0.353% VSS at 123.6 mW; worst window
       (frame 2 of the symbol) 1.042%, 0.842% at 132.1 mW; shift 0.221%,
       0.212% at 72.4 mW
   * - ``make shift-sim``
     - the chain flush through all 8 chains, every position
   * - ``make xcheck``
     - no control output unknown over 18,432 cycles after reset; the run
       without reset fails as it must
   * - ``make bist-netlist``
     - the BIST of all nine memories passes on the final netlist, and a
       stuck cell in each memory in turn is reported in its own map bit
   * - ``make memory-hold``, ``make gate-timing``
     - worst hold at the memory pins +0.065 ns (lane 0 tap store, BIST address); clock gates' enables setup +2.43 ns, hold +0.24 ns, test inputs setup +1.99 ns, hold +7.02 ns

Not run: the kit's extra DRC rule decks (``decks.extra_rules = false``).
