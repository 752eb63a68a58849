Run 18: bursts lost where beacons overlap, two mends in the model
===================================================================

Four beacons on the reset carriers, each at -12 dBFS and arriving within
0.7 symbols of the others (the ``overlap`` case), gave release 1.2's model
and RTL only three burst start words: the 200 kHz burst's detector peaked at
20 of 31 at the end of its sync, where the same burst alone reaches 31. The
nine-frame decimator passes a modulated neighbour 50 kHz away 8.5 to 11 dB
down, and the detector counted the quantized phase steps of element 0
alone, so the neighbours' symbol transitions replaced sync steps. Two mends
were built in the model and measured on the same stimulus. Only model runs
were made here; the RTL and the layout of the mend taken are runs r19 on.

Measurements
------------

``model/measure.py overlap`` draws four beacons on the reset carriers with
arrivals within 8 symbols and random phases, noise at -50 dBFS, and makes
one of them weaker than the other three by the given difference, 24 scenes
for each victim carrier and step (96 bursts a step). Lost bursts and payload
symbol errors of the victim:

.. list-table::
   :header-rows: 1

   * - Difference
     - Release 1.2
     - Second-order decimator
     - Both mends
     - Detector over 16 elements (taken)
   * - 0 dB
     - 0 lost, 0 errors
     - 0, 0
     - 0, 0
     - 0, 0
   * - 2 dB
     - 2 lost, 0 errors
     - 0, 0
     - 0, 0
     - 0, 0
   * - 4 dB
     - 7, 3
     - 0, 1
     - 0, 1
     - 0, 3
   * - 6 dB
     - 21, 15
     - 1, 0
     - 0, 0
     - 2, 19
   * - 8 dB
     - 31, 36
     - 6, 6
     - 0, 9
     - 1, 60
   * - 10 dB
     - 41, 89
     - 32, 20
     - 0, 33
     - 11, 147
   * - clean up to
     - 0 dB
     - 2 dB
     - 2 dB
     - 2 dB

With all four beacons at broadside (``--broadside``), where neither the sum
over elements nor the equalizer can separate them, lost bursts and payload
symbol errors of the victim were 0 and 22 at 0 dB, 2 and 66 at 2 dB and 7 or
8 and about 100 at 4 dB in release 1.2 and with the detector over 16
elements alike; the second-order decimator gave 0 and 2, 0 and 16, and 0 and
36.

Every case of the model at 12 carrier phases (``measure.py bearing``, and
the payload symbols of the cases other than the three bearing cases, 10,752
symbols):

.. list-table::
   :header-rows: 1

   * - Model
     - Worst bearing error
     - Bursts lost, payload symbols wrong
   * - Release 1.2
     - 4.3 degrees (``lanes5``, 25 kHz lane); ``workload`` 3.8
     - 10 lost (``overlap`` 4, ``overlap_spread`` 6), 0 wrong
   * - Second-order decimator
     - 8.9 degrees (``bearing_odd1``, odd class), ``dp_restart`` 5.2
     - 0, 0
   * - Both mends
     - 12.1 degrees (``lanes5``, 25 kHz lane); others 2.3
     - 0, 10 wrong (``repeated``)
   * - Detector over 16 elements
     - 4.3 degrees (``lanes5``, 25 kHz lane); others 2.4
     - 0, 4 wrong (``overlap_spread``)

Second-order decimator
----------------------

Weights 1 to 9 to 1 over 17 frames, two accumulator pairs of 22 and 21 bits
per element and carrier (2,944 more flops for four lanes), dumps moved three
frames later. A neighbour's mean rejection rose only from 11 to about
14.6 dB, because a neighbour with rectangular pulses puts sidelobes inside
the lane's own band. The wider window smeared the half-symbol echo of
``bearing_odd1`` into both dump parities, so the element-0 detector started
that burst on the other parity at phases 0 to 60 degrees and the bearing tap
rule took the wrong sample (8.9 degrees). No dump offset from 1,288 to 2,056
cycles mended that (6.4 to 8.9 degrees). With the 16-element detector as
well, bearings held, but the second burst of ``repeated`` reached a count of
31 on both parities and started on the straddling one, training to an error
of 0.69 in place of 0.30 with 2 of 14 payload symbols wrong.

Detector over 16 elements
-------------------------

Each lane's detector sums ``x_e[k] conj(x_e[k-2])`` over the 16 elements
before the quadrant, so every element counts with its power and a
neighbour's cross products, which arrive from another direction, add out of
phase. The decimator, the dump schedule and the bearing tap rule stay as in
release 1.2, and so do the bearings. With the ``overlap`` and
``overlap_spread`` cases as committed, the old model stops the case generator
(``burst missed: 200 kHz at set 74`` and ``50 kHz at set 81``), and the new
one finds all eight bursts with bearings within 1.5 degrees. The bench's
``limits`` generator runs clean again (its cut burst's largest pair sum is
-16).

Decision
--------

The detector over 16 elements is taken. It finds every burst up to 4 dB and
keeps release 1.2's bearings, where the second-order decimator costs 2,944
flops and moves bearings by up to 8.9 degrees. Beyond 4 dB, lost bursts and
payload errors grow as the decisions see the neighbours' leakage, and
beacons at the same direction keep release 1.2's payload errors; the
specification states these figures.
