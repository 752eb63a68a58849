Run 20: release 1.3
===================

Release 1.3 is commit 64e9c7d. Its layout is that of run r19. The clone was
made at e773f8f at 12:00, where ``make gds`` ran from synthesis to the GDS
(12:00 to 12:21). Its final DEF and netlist equal the working build's by
MD5 (``93719875...`` and ``1de93495...``). At 13:35 the clone was brought
forward to 64e9c7d, whose commits change only documents, pictures,
``runs/signoff.csv``, ``signoff/pending`` and the sign-off configuration's
goals, none of them an input of the flow, and then:

* ``make signoff``, 13:35 to 15:17 (6,116 s), exit 0: the own checks and
  simulations of the layout (no stage of the flow was redone), the sign-off
  command, and the memory hold and clock-gate tables.
* ``make handoff`` (2 s): 16 files, manifest "Built from commit
  64e9c7d064e7... (branch main), clean". The GDS is
  ``4e61b67e...``, ``conversano_chip.v`` ``7dc6e8ca...`` and
  ``conversano_chip_pg.v`` ``cb851ac5...``; the netlists equal the working
  build's, and the GDS differs from it in its date stamps.

CI did not run in this clone; a clean clone of ac039ae (the head then, whose
later commits change the clock script, the layout checks, the records and
documents) passed ``.ci/run`` with an empty HOME, "15 passed, 0 failed".

Verdict
-------

From ``build/signoff/conversano`` of the release build::

   PASS  bench        17 of 17 items passed, 194 s
   PASS  slack        57 of 57 items passed, 738 s
   PASS  power        4 of 4 items passed, 2229 s
   PASS  ir           2 of 2 items passed, 2747 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   OPEN  routing      5 of 6 items passed, 2929 s
   PASS  mutants      2 of 2 items passed, 4294 s
   PASS  drc          3 of 3 items passed, 4328 s
   PASS  lvs          25 of 25 items passed, 4828 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN conversano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The chip is not signed off. The one open item is the routing check's
top-layer item, the ``tool:`` row of ``signoff/pending``, tried again with
the installed version 1.6d: the 36 signal ports on their bond pads' TopMetal2
pins are counted as nets above Metal5, and ``make check-corner`` finds 0
signal wires on TopMetal1 or TopMetal2. The lock check is not applicable in
the clone, which has no locked set beside it; ``signoff lock`` in the
working checkout passes (0 of 40 locked files changed).

The own checks gave run r19's figures: check-layout 14 of 14 (skew
0.548 ns, insertion at most 3.096 ns, hold buffers 2.30%, chains 2,404 to
2,614), check-corner 3 of 3, check-ir 10 of 10 (worst window 1.020% VDD),
the chain flush through all 8 chains, the four-state check and the BIST of
all nine memories. Every figure of sign-off equals run r19's
(``setup_slack_ns`` 0.5567, ``hold_slack_ns`` 0.040103, ``power_mw``
47.471, ``cell_area_um2`` 2.1997e6).

Not run: the kit's extra DRC decks, and ``detect_parity0``, which joined
the second bench after the release commit.
