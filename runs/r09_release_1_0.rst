Run 09: release 1.0
===================

Release 1.0 is commit cdee80a. It was cloned into a fresh folder, the
continuous-integration run went through it (``.ci/run`` with an empty HOME:
"12 passed, 0 failed", 13 minutes), and ``make signoff`` then ran in the same
build: the clock trees, routing and GDS from the placement of that CI run,
the project's own checks and simulations, ``make handoff``, the sign-off
command and ``make memory-hold``. It started at 18:23 and ended at 19:25 (62
minutes, 15 of them for the layout, the own checks and the hand-off set),
and exited 0. The extra DRC run of run r08 was running beside it on the
same machine. ``make handoff`` was called once more in the same build and
only wrote the manifest again.

The layout is run r07's. The final DEF and netlist equal those of the
working build of run r07 by checksum; the GDS differs from it only in the
date stamps of its library and structure records (2,022 bytes, all in
BGNLIB and BGNSTR records, same length).

Verdict
-------

From ``build/signoff/conversano`` of the release build::

   OPEN  routing      5 of 6 items passed, 1267 s
           fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 at 105.000 1596.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2152 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2788 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN conversano (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The chip is not signed off. The one open item is the top-layer item of the
routing check, a ``tool:`` row in ``signoff/pending``: the check counts the
36 signal ports on their TopMetal2 bond pads as nets above Metal5, while no
wire of the router lies above Metal5 (``make check-corner``, item
``signal_top_layers``). It fails the same way as in runs r06 and r07 with
the command's version 1.6d. Every other check passed, with the outline goal
of the locked limits (die area at most 8,357,881 um2) among the goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Source
   * - Die area (goal at most 8,357,881 um2)
     - 8,357,881 um2 (2,891 x 2,891 um)
     - sign-off ``goals``
   * - Setup, slow corner
     - +1.106 ns (func, capture), +1.513 ns (shift), ``adc_frame``
       output +0.474 ns, recovery from ``rst_n`` in shift and capture
       +1.015 ns
     - sign-off ``slack``
   * - Hold, fast corner
     - +0.036 ns (BIST address into lane 0's tap store)
     - sign-off ``slack``
   * - IR drop at the workload's power
     - 0.85% (10.16 mV) at 172.6 mW
     - sign-off ``ir``
   * - Mutants
     - 100% of the design, 90% of control logic (survivors 90 and 92)
     - sign-off ``mutants``
   * - Utilization at freeze
     - 51.73%
     - ``make check-layout``
   * - Clock insertion, skew
     - 2.498 ns (func), 2.533 ns (shift); skew 0.375 ns (clk), 0.323 ns
       (worst group)
     - ``make check-layout``
   * - Memory clock pins
     - at most 0.144 ns early
     - ``make check-layout``
   * - Stagger hold between groups
     - +5.635 ns
     - ``make check-layout``
   * - Hold buffers
     - 0.88% of cell area (1,489)
     - ``make check-layout``
   * - Chains
     - 2,119 to 2,327 flops, 8.9% apart
     - ``make check-layout``
   * - TopMetal2 spacing
     - closest wide pair 5.00 um
     - ``make check-layout``
   * - Reserved corner
     - no cell, no Metal1 to Metal5 shape, no signal wire above Metal5
     - ``make check-corner``
   * - IR drop at 1.25 x worst power
     - func 0.638% (VDD), 1.251% (VSS) at 247.63 mW; shift 0.209%,
       0.353% at 54.69 mW
     - ``make check-ir``
   * - Chain flush (0011)
     - all 8 chains pass, shift counts equal to the lengths, 11 s
     - ``make shift-sim``
   * - Four-state check after reset
     - passes over 18,432 cycles (15.2 s); the run without reset fails as
       it must (175 probes unknown)
     - ``make xcheck``
   * - Memory BIST on the final netlist
     - passes, and each of the nine stuck-cell runs shows exactly its
       memory's ``bist_map`` bit
     - ``make bist-netlist``
   * - Memory pins, worst hold at the fast corner
     - +0.036 ns, table in run r08
     - ``make memory-hold``

Every figure equals run r07's to the digits shown, which sign-off's
``record`` item confirms against ``runs/signoff.csv`` (18 of 18 within
tolerance).

Hand-off set
------------

``make handoff`` wrote 16 files and the manifest (commit cdee80a, "clean").
Checksums of the GDS and both netlists from ``manifest.txt``::

   590a71dc78aa728cf718f0198ff1fbbf2cd47d484920be4a7a2cbb4a4588198d  conversano_chip.gds
   f592a3cd9af17e90c69123a604f1a469325e6202523b2848e1bf492baa6d5517  conversano_chip.v
   8a7a786cc1ff9bfaa0764171bec807356893c47ea7ab0549ceda1a676e9fea66  conversano_chip_pg.v

The constraints of each mode were read back with the netlist without a
problem, the chain order has 17,439 rows (17,421 flops, 2 lockup latches, 16
pad rows) and the pad list 60 pads.

Not run or not met
------------------

* The routing check's top-layer item is open, as above.
* The kit's extra DRC rule decks are not part of the whole sign-off; they
  ran once apart from it, on the same layout (run r08).
* The mutant survivors 90 and 92 and the other open items of the README
  stand as before.
* The SPEF of the hand-off is the kit's single nominal extraction. Sign-off
  extracts its own parasitics with the capacitance of that model times 1.12
  and 0.88 for the slow and fast corners, while the hand-off Liberty models
  use the nominal SPEF at every corner.
* The netlist with supplies was not run through an LVS of its own; LVS ran
  on the GDS through sign-off.
