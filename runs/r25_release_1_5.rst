Run 25: the loop keeps its gains, and release 1.5
================================================

Run r24's RTL narrowed the phase loop by two shifts from burst symbol 96.
A beacon moving at 2.5 m/s then lost payload symbols, and the layout of that
RTL stopped in sign-off on the locked testbench's frame spacing check during
scan shift. This run takes the narrowing out, copies the mended testbench,
and lays out, signs off and hands off the chip of the new RTL.

Cause
-----

With ``kp_shift + 2`` and ``ki_shift + 2`` the loop's gains fall by four,
and it no longer follows the phase ramp of a carrier shifted by about
250 Hz or more. On 200 kHz, 2.5 m/s is 333 Hz. The case ``moving_away``
(opening at 2.5 m/s) decoded 2 of its 28 payload symbols wrong and
``moving_closer`` 1. The narrowing bought nothing against the leakage of
beacons from one direction: 9 of 9,600 scenes at equal levels have a wrong
payload symbol with it and without it.

Fix
---

``kp_held`` and ``ki_held`` in the decision unit take ``kp_shift`` and
``ki_shift`` in every service, 4 bits wide again. The acquisition before
burst symbol 96 with ``min(2 mu, 255)`` and the payload's ``floor(mu / 2)``
stay. The model does the same.

The locked testbench's ADC model now also disarms its frame spacing check
for the ``test_mode`` run, and the project's copy follows it, so the
``gatesim`` item that stopped run r24 leaves the pending list.

Model and cases
---------------

``model/measure.py moving`` draws one beacon at -12 dBFS with two payload
words, 100 draws on each carrier at each speed (bursts with a wrong payload
symbol on 50, 100, 150 and 200 kHz, wrong symbols in brackets):

.. list-table::
   :header-rows: 1

   * - Decision unit
     - 2.5 m/s
     - 3 m/s
   * - run r24's (loop narrowed from burst symbol 96)
     - 0, 0, 9 (14), 17 (21)
     - 0, 0, 57 (244), 96 (969)
   * - this run's
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - release 1.4's (no acquisition)
     - 0, 0, 0, 0
     - 0, 0, 7 (8), 7 (9)

The one-direction sweep, now 9,600 scenes a row (``measure.py overlap
--looks one --spreads 0 2 4 --scenes 9600 --list``, 52 minutes at 8
processes), has 9, 21 and 53 scenes with one wrong payload symbol at equal
levels, within 2 dB and within 4 dB. No burst is lost. Random and workload
directions at 1,600 scenes a row have none. In the corner rows (800
scenes) one beacon 2, 3 and 4 dB below the others gives 3, 17 and 25 from
one direction, none from the workload directions, and one (scene 447, at
4 dB, four azimuths within 7 degrees) from random directions. This fault is
not mended by this run.

New cases, each written by the case generator with its payload check::

   moving_away   payload check FAILED: 2 of 28 payload symbols wrong at 200 kHz    (run r24's model)
   moving_closer payload check FAILED: 1 of 28 payload symbols wrong at 200 kHz    (run r24's model)
   overlap_one_equal payload check FAILED: 1 of 14 payload symbols wrong at 150 kHz
   overlap_one_equal payload_overlap_one_equal is a listed miss in the pending list
   overlap_one_levels payload check FAILED: 1 of 14 payload symbols wrong at 200 kHz
   overlap_one_levels payload_overlap_one_levels is a listed miss in the pending list

The two moving cases pass with this run's model. The two one-direction
cases (scenes 2,234 and 1,310 of the sweep) fail with both models and are
listed. Every case was regenerated, and only the last bearing word of
``workload`` and ``overlap_cluster`` moved, by one step. On the RTL
``chip_tb`` passes the four new cases, ``overlap_cluster`` and
``workload`` against the model's words, and sign-off's coverage runs pass
all fifteen cases with true bearings.

Release run
-----------

A fresh clone of e5372be ran ``make signoff``. No layout script changed
since run r24; synthesis to the routed GDS took about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
     - This run
   * - synthesized cells
     - 88,393
     - 88,346
   * - cell area, um2
     - 2,457,450
     - 2,445,766
   * - wire length, m
     - 6.17
     - 6.07
   * - setup slack, ns
     - +0.958
     - +0.973
   * - hold slack, ns
     - +0.067
     - +0.063
   * - workload power, mW
     - 49.5
     - 48.4
   * - timing exception endpoints
     - 70,970
     - 70,962

The sign-off command passed every check but two::

   OPEN  routing      5 of 6 items passed, 4611 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL conversano (not signed off): 27 passed; failed: record; open: routing

The record items that failed were ``power_mw`` (48.406 against 49.456
recorded, 2.1% off) and ``excepted_endpoints`` (70,962 against 70,970,
which must match), both moved by the RTL change: the loop shift registers
are 4 bits again. The figures of runs/signoff.csv were those of run r24's
working build. The whole command then ran again on the same layout with
``--record``:

::

   OPEN  routing      5 of 6 items passed, 3410 s
   PASS  gatesim      24 of 24 items passed, 4347 s
   PASS  mutants      2 of 2 items passed, 5745 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN conversano (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the first run's, but for the bench's run time (309 s
against 254 s), and ``runs/signoff.csv`` now holds them.

Every other check passed in the first run: gatesim 24 of 24 (the
``test_mode`` item included), slack 57 of 57, clocks 30 of 30, power 4 of
4, IR 2 of 2 (0.146% VDD, 0.129% VSS at 48.4 mW), LVS, DRC, coverage
(99.8% of lines, 98.6% of branches) and mutants (96.7% and 85.0%, survivors
6, 90, 93 and 101, as in run r24).

Own checks on the clone's layout: check-layout 14 of 14 (insertion 3.034 ns
func, 3.172 ns shift, skew 0.511 ns, group skew 0.428 ns, SRAM clocks at
most 0.109 ns early, hold buffers 1.92% in 4,767 cells, chains 2,772 to
2,982 flops, 7.0%, one lockup latch, TopMetal2 5.00 um), check-corner 3 of
3, check-ir 10 of 10 (func 0.347% VDD, 0.287% VSS at 121.1 mW; worst window
0.933%, 0.794% at 130.2 mW in frame 11; shift 0.229%, 0.210%), the chain
flush, the four-state check and the BIST on the final netlist pass. The
memory hold table's worst slack is +0.063 ns (lane 1 sample ring, BIST
address) and the clock gates' worst is +1.72 ns setup and +0.28 ns hold at
the enables. The hand-off set was written with the manifest "commit
e5372beb4cfb clean".

The CI floorplan check's ``store_pins`` item still fails on this placement
(the decision unit's registers centred at y 1363 um against the store's pin
edge at 1382 um) and stays listed. A clean-clone CI run of 0df3092
(``.ci/run`` with an empty HOME) ended "15 passed, 0 failed" in about 64
minutes, 45 of them in the function step, beside the sign-off run.

Not run: the kit's extra DRC rule decks.
