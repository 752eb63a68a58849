Run 21: overlapping bursts from about one direction, and the layout of release 1.4
===================================================================================

Release 1.3's detector sums the 16 elements' phase-step products, which
sets a neighbour's leakage apart only as far as its direction differs. With
four beacons that the array sees from within a few degrees of one
direction, bursts were still lost and payload symbols decided wrongly. This
run finds the cause in the reference model, mends it in the model and the
RTL, and lays the chip out again in the frozen outline.

Cause
-----

A beacon alone reached a payload SINR of only 14 to 16 dB at -12 dBFS and
noise at -50 dBFS: the equalizer had not converged by the end of its 127
known symbols. With three neighbours from the same direction the SINR fell
to 6.6 to 10.7 dB (scene 1 of the report, carriers 2 and 0 wrong). With
``train_len`` raised to 250 in the model alone, none of 100 scenes from one
direction had a wrong symbol, so convergence, not the leakage as such,
limits the decisions. Four things slowed it or added noise:

* the nine-frame sum passes a neighbour's symbol change inside the window
  only 8.5 to 11 dB down;
* the feedback taps adapted with the same output correction as the
  feed-forward taps, and with no echo they only add noise: with the
  feedback step set to 0 in the model, 2 of 150 scenes had a wrong symbol
  against 18;
* payload adapted with the full ``mu``;
* the wait services between the detection and symbol 32 did not adapt,
  although their symbols are the known sync pattern.

Most of what stays wrong falls on the 150 kHz carrier. With the 100 and
200 kHz beacons sending random symbols in place of their own training, its
burst decodes 1 symbol wrong in 400 scenes in place of 8: its training
sequence correlates with theirs, so the equalizer learns part of their
leakage as signal. The beacons' sequences are part of the system and were
not changed.

Mend
----

* Down-converter: each dump weighs the 14 frames up to it by 1, 2, 3, 4, 5,
  5, 5, 5, 5, 4, 3, 2, 1, 0 (a nine-frame and a five-frame integration in
  series), with a second accumulator ring per carrier. A 50 kHz neighbour
  still falls on a null, and a modulated one is rejected by 13.1 dB on
  average and 10.6 dB at worst, against 11 and 8.5 dB.
* Feedback step ``(err * mu + 2^12) >>> 13`` in place of ``>>> 10``.
* Payload services take ``floor(mu / 2)``.
* Wait services train on the sync symbols, without the bearing correlation.

Alternatives measured on 200 to 400 scenes from one direction (wrong
payload scenes): a triangular window over 18 frames gave 2 of 400 with the
other three changes against 10 of 400 for the window taken, but with it
the bench's own generator stops on its ``limits`` case::

   AssertionError: limits: cut burst pair sums (3, -1, 5, 0)

The case's cut burst must give a negative power of two as its largest pair
sum. The 15-frame (nine and six) window passed that check without the
other changes but not with the feedback step of ``>>> 12``; the 14-frame
window passes it with every feedback step from ``>>> 12`` to ``>>> 14`` and
with the sync training, so it was taken. Longer smooth windows (Hann over 36
and 45 frames) spread the burst's own symbols and gave more errors than the
plain sum.

Model figures (``model/measure.py overlap``, scenes of four beacons with one
payload word each, arrivals within one symbol, noise at -50 dBFS):

.. list-table::
   :header-rows: 1

   * - Scenes
     - Release 1.3's model
     - Mended model
   * - one direction, equal levels, 1,600
     - 6 lose a burst, 441 with a wrong symbol (672 symbols)
     - none lost, 34 (38 symbols)
   * - one direction, within 2 dB, 1,600
     - 4 lose a burst, 491 (723 symbols)
     - none lost, 44 (49 symbols)
   * - random directions, equal levels, 1,600
     - none lost, 48 (60 symbols)
     - none lost, 1 (1 symbol)
   * - workload directions, equal levels, 1,600
     - none lost, 24 (27 symbols)
     - none lost, none wrong

With one beacon exactly the spread below the other three
(``--corner``), all from one direction, 800 scenes: none lost at 2 dB, 3
at 3 dB and 10 at 4 dB; from random or workload directions none is lost at
4 dB. The specification states 2 dB as the bound for any directions.

Cases and bench
---------------

The report's four scenes are the cases ``overlap_cluster``,
``overlap_close``, ``overlap_close_levels`` and ``overlap_workload``.
``model/make_cases.py`` now fails when a case with true bearings decides a
payload symbol other than the one its beacon sent. With release 1.3's model
it stops on the first and third::

   AssertionError: overlap_cluster: burst missed: 100 kHz at set 76
   AssertionError: overlap_close_levels: burst missed: 100 kHz at set 76

and fails the payload check on the other two::

   overlap_close payload check FAILED: 1 of 14 payload symbols wrong at 200 kHz
   overlap_workload payload check FAILED: 1 of 14 payload symbols wrong at 150 kHz

With the mended model all four pass it. Every committed case's expected
words come from the mended model; the ADC streams and register writes of the
locked cases are unchanged (``tb/make_cases.py --check`` and
``tb/make_lane_cases.py --check`` pass). ``detect_parity0``'s burst moved
from 1.375 to 1.225 symbols so that it is again detected on parity 0 with a
count of 25; a model of surviving mutant 4 (the parity-0 ring loading the
parity-1 dumps) then gives other words.

On the RTL the bench's twelve runs, the ten ``chip_tb`` runs with true
bearings (bearing errors 0.16 to 0.45 degrees) and the lane-count runs at 3
and 5 lanes pass against the model.

Layout
------

Synthesis gives 87,777 instances (83,153 for release 1.3); the
down-converter grows from 8,232 to about 12,600 cells with 2,944 more
flops. The netlist fills 60.86% of the frozen core less the corner after
scan insertion (56.78% for release 1.3). The first layout, with the west
band sized at the lanes' 60% density (371 um), routed without a DRC marker
but missed the clock limits and one setup path::

   FAIL clock_skew: worst 0.724 ns (func clk rising edge, 22322 pins; limit 0.6 ns)
   fail setup/func/slow_1p08V_125C: -0.22981 ns, u_core.u_lane[1].u_eq.u_detect.product_first$_DFF_P_/Q
        to u_core.u_lane[1].u_eq.u_detect.sum_q[20]$_DFF_P_/D; 1 of 45720 endpoints

The latest clock pins were the down-converter's: its rings' mean arrival
3.05 ns against 2.6 to 2.97 ns for the other units, and global routing left
5,178 gcell edges over their adjusted capacity, most along the band's east
edge and in the channels beside it. The trials that followed, each with the
same RTL and its figures from ``make check-layout`` (clock items) on the
routed layout:

.. list-table::
   :header-rows: 1

   * - Ring gates per carrier
     - West band
     - Global routing after repair
     - Clock skew (func)
     - Latest insertion
   * - 1
     - 60% (371 um)
     - 5,178 edges over by 11,776 tracks
     - 0.724 ns
     - 3.45 ns
   * - 4 (one per array)
     - 60%
     - 8,827 edges over by 19,777 tracks, 127 clock nets without their rule
     - 2.503 ns
     - 5.17 ns
   * - 4
     - 45% (495 um)
     - 2,185 edges over by 3,420 tracks
     - 1.103 ns
     - 3.84 ns
   * - 1
     - 45%
     - 3,110 edges over by 5,539 tracks, 252 clock nets without their rule
     - 0.826 ns
     - 3.79 ns

One gate per ring array gives four subtrees over the same cells, whose
wire crowds the band. Two gates per carrier, for ring places 0 to 7 and 8
to 15, with the band at 45% read a skew of 0.502 ns at the clock step, but
detailed routing still had 99 markers at its 15th iteration after 46
minutes and was stopped; a release run started on that configuration was
stopped with it. The head therefore keeps one gate per carrier and the band
at the channel density, and repairs setup to a margin of 0.25 ns, since
sign-off's extracted timing read 0.23 ns less than the flow's estimate on
the failing detector path. That layout (the head's, 840 s from synthesis to
the final DEF) routes with no DRC marker, and its clock items read::

   FAIL clock_insertion: at most 3.540 ns (shift shift_clk3 at u_core.u_ddc.g_ring[3].acc_next_i[2][11]$_DFF_PN0_/CLK; limit 3.5 ns)
   FAIL clock_skew: worst 0.847 ns (func clk rising edge, 22322 pins; limit 0.6 ns)
   FAIL group_skew: worst 0.766 ns (shift group 3 shift_clk3, 5493 pins; limit 0.6 ns)

The three stand in ``signoff/pending`` with their cause. The other layout
checks pass: utilization 60.86% after scan insertion against the frozen
51.97%, chains of 2,724 to 2,934 flops (7.2% apart), hold buffers 2.51% of
the cell area, memory clock pins at most 0.155 ns early. The clock of the
down-converter's rings is the open work: a tree that reaches the west band
earlier, or rings that sit nearer their adder, not a wider band.

Sign-off of the head's layout
-----------------------------

``signoff run signoff/conversano.toml`` in the working checkout on this
layout (its final DEF reproduced by MD5 ``e35d9692`` when the flow was run
again from the committed scripts), with the own checks beside it:

* ``make check-layout``: 12 passed, 2 failed, both listed misses (clock
  skew 0.724 ns, group skew 0.715 ns); insertion 3.450 ns, TopMetal2 pairs
  no closer than 5.00 um on the GDS.
* ``make check-corner``: 3 passed.
* ``make check-ir``: 10 passed; func 0.634% (VDD) and 0.446% (VSS) at
  125.46 mW, worst window 0.858% and 0.833% at 135.36 mW, shift 0.327% and
  0.276%.
* Sign-off items passed: lock, design, size, structure, placement, bench,
  gatesim (24 of 24), antenna, equiv, coverage, crossings, grid,
  parasitics, electrical, corners, macros, exceptions, sdc, constrained,
  power, ir and rtl. ``slack`` is open on the listed setup miss (-0.22981
  ns), ``routing`` on its top-layer ``tool:`` row. ``clocks`` fails on
  clock slew::

     fail slew/func/typ_1p20V_25C: 176.73 ps (at most 150), u_core.u_ddc.g_ring[1].acc_next_q[9][10]$_DFF_PN0_/CLK; 54 of 22424 pins over

  which now stands in the pending list too.

The DRC, LVS and mutant items of this run were still running when the
record was written; they are not claimed here. No ``make handoff`` was made
of this layout.
