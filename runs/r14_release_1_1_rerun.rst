Run 14: release run of 1.1, started first thing in a session
============================================================

Run r12 built release 1.1 (commit 549ba39) from a fresh clone, but it was
started late in its session. This run repeats it as the release asks:
the clone was made and the run started in the first minute of a session,
at 08:53. Trials of the clock tree (run r15) ran beside it in folders of
their own, on four threads each.

* ``.ci/run`` with an empty HOME, 08:53 to 09:11 (1,080 s): "13 passed,
  0 failed".
* ``make signoff`` in the same build, 09:11 to 10:15 (3,872 s), exit 0: the
  clock trees, routing and GDS from the placement of that CI run, the
  project's own checks and simulations, the hand-off set, the sign-off
  command, ``make memory-hold`` and ``make gate-timing``.
* ``make handoff`` in the same build (under 1 s), which only wrote the
  manifest again.

The final DEF, the final netlist and the placed DEF equal those of run r12
by SHA-256. The GDS differs from r12's only in 2,040 bytes, the date
stamps of its library and structure records.

Verdict
-------

From ``build/signoff/conversano`` of the release build::

   OPEN  routing      5 of 6 items passed, 1212 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1570.000 um, ... [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1876 s
   PASS  power        4 of 4 items passed, 2006 s
   PASS  ir           2 of 2 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 2264 s
   PASS  drc          3 of 3 items passed, 2713 s
   PASS  lvs          25 of 25 items passed, 2738 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=1111 bench_loop_cycles=9 synth_cells=74842 die_area_um2=8.094e+06 core_area_um2=4.5914e+06 cell_area_um2=2.0263e+06 wire_length_um=5.6601e+06 power_mw=47.454 period_ns=8.68 setup_slack_ns=0.77112 hold_slack_ns=0.030476 ...
   SIGNOFF OPEN conversano (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The chip is not signed off. The one open item is the routing check's
top-layer item, the ``tool:`` row of ``signoff/pending``, tried again
with the command's version 1.6d, which is still the installed one. It fails
as in runs r07, r09, r11 and r12. Every other check passed, and the record
check found all 18 figures within 2% of ``runs/signoff.csv`` as it stood
at the release commit (run r11's figures).

The own checks gave the figures of run r12: ``make check-layout`` 14 of 14
(insertion 2.918 ns in func and 3.175 ns in shift, skew 0.502 ns, SRAM
clocks 0.094 ns early at most, hold buffers 2.17%, chains 2,120 to 2,328
flops, utilization 52.14%), ``check-corner`` 3 of 3, ``check-ir`` 10 of 10
(func 0.372% and 0.325%, worst window 0.442% and 0.389%, shift 0.253% and
0.246% for VDD and VSS at 1.25 times the power, 598 s), the chain flush
through all eight chains, the four-state check after reset (the run without
reset fails as it must), the memory BIST on the final netlist with each of
the nine stuck-cell runs, the memory hold table (worst +0.030 ns, a BIST
address into lane 3's sample ring) and the clock gates' timing table.

Sign-off's mutant check left the four survivors of run r12 (5, 90, 93 and
101, 96.7% and 85% caught), coverage was 99.8% of lines and 98.7% of
branches, and the bench's twelve runs took 140 s in all.

Hand-off set
------------

``make handoff`` wrote 16 files and the manifest (commit 549ba39,
"clean"). The netlists are those of run r12; the GDS checksum differs by
the date stamps::

   531c928f960aefe2d8fb3b241fd41e76c1aa9ba48ed2988c41b66c404aabe58e  conversano_chip.gds
   5af44e0aaa1657f87be9e450e89a4cdaf1af10dc9635f0927f84016fb6b5e391  conversano_chip.v
   5710488dad9a841b345d5ccc9c174191d2267a46d38e2229d4db7292028040fd  conversano_chip_pg.v

Not run or not met
------------------

* The routing check's top-layer item is open, as above.
* The routed cell area of 1.1 is 2.6% over 1.0's, as in run r12.
* The kit's extra DRC rule decks were not run again; run r12 ran them on
  the release GDS, whose layout this run repeats.
* ``make check-ir-mutations`` and the other mutation targets are outside
  ``make signoff`` and were not run again.
