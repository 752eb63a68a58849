Run 22: the 18-frame down-converter window and the west band's clock trees
==========================================================================

Run r21 left two faults open: four beacons seen from about one direction
still decoded payload symbols wrongly (34 of 1,600 scenes at equal levels),
and the layout of its RTL missed the clock skew and slew limits and one
setup path. This run mends the down-converter's window in the model and the
RTL, finds the two causes of the late clock in the west band, and lays the
chip out again in the frozen outline.

Window
------

Each dump now weighs the 18 frames up to it by 1, 2, 3, 4, 5, 6, 7, 8, 9, 8,
7, 6, 5, 4, 3, 2, 1, 0, two nine-frame integrations in series, and writes
``acc >>> 7``. A 50 kHz neighbour falls on a double null, and a modulated one
is rejected by 13.6 dB at worst against 10.6 dB. The accumulators are 22 and
21 bits (81 and 45 times the largest mix of 16,384).

The bench's own generator decided the shape. A triangle over 18 frames with
weight 1 on the dump's own frame (1 to 9, 9 to 1, gain 90/128) stops it on
the locked ``before_start`` case, whose start word must change when the
first dump of element 0 moves by half of full scale::

   AssertionError: before_start: the start word (60, 27, 1) does not depend on the first dump

With weight 0 on the dump's own frame, as in every earlier window, the first
dump of carrier 1 holds nothing but the moved value, and the case passes
(count 26, 25 with the dump moved). The ``limits`` case's generator now
searches its noise seed and takes 727 with this window.

Model figures (``model/measure.py overlap``, four beacons with one payload
word each, arrivals within one symbol, noise at -50 dBFS; scenes with a
wrong payload symbol, wrong symbols in brackets):

.. list-table::
   :header-rows: 1

   * - Scenes
     - 14-frame window (run r21)
     - nine and seven frames
     - 18-frame window
   * - one direction, equal levels, 1,600
     - 34 (38)
     - 16 (17)
     - 9 (10)
   * - one direction, within 2 dB, 1,600
     - 44 (49)
     - 20 (22)
     - 11 (12)
   * - one direction, one beacon 3 dB below, 800
     - 3 lose a burst, 49 (54)
     - not run
     - none lost, 19 (21)
   * - one direction, one beacon 4 dB below, 800
     - 10 lose a burst, 83 (112)
     - not run
     - none lost, 32 (38)
   * - random directions, equal levels, 1,600
     - 1 (1)
     - not run
     - 0

The nine-and-seven window (1 to 7, 7, 7, 6 to 1, 0, gain 63/64) kept the
bearing errors of the 14-frame window (100 kHz bursts of the bearing cases
up to 2.2 degrees high in elevation over 12 phases) and was measured only on
these two rows. The 18-frame window was taken for its fewer wrong symbols.
Its costs, all in the specification and the model's notes: the detection
floor moves from about -39 to -38 dBFS (gain 81/128 against 45/64), the 100
kHz bursts of the three bearing cases read up to 2.9 degrees high in
elevation, and the first two dumps of every carrier reach back before the
start. ``detect_parity0`` moved from 1.225 to 1.1 symbols, where its burst
is detected on parity 0 with a count of 25 again (at 1.225 it was parity 1,
count 31). With the training of the 100 and 200 kHz beacons replaced by
random symbols, the 150 kHz burst of 400 one-direction scenes decodes 1
symbol wrong against 2, so the training correlation that run r21 found
matters less with this window.

A second review of the change (V1 to V8 in the design review) found the
widths one bit too wide, the stale overlap and bearing figures, the
accumulation rule ambiguous at the dump, and the detection floor; each is
mended or stated.

On the RTL, the bench's 17 items, the ten ``chip_tb`` runs with true
bearings and the lane-count runs at 3 and 5 lanes pass against the model.

Clock trees of the west band
----------------------------

The west band is a placement region for the ADC interface and the
down-converter. The tree builder left the buffers of the band's gated trees
east of the region: on run r21's layout the leaf buffers of the rings lay
363 um on average from their registers (20 um from their loads' middle),
and leaves drove slews of up to 244.8 ps. The clock script now moves every
tree buffer whose loads all lie in the band to the middle of its loads,
leaves first, and makes it a member of the region. On run r21's placed
netlist (``make check-layout`` clock items and sign-off ``slack,clocks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Buffers moved into the band
   * - Clock skew (func), group skew
     - 0.724, 0.715 ns
     - 0.395, 0.370 ns
   * - Latest insertion
     - 3.450 ns
     - 3.286 ns
   * - Setup slack, slow corner
     - -0.230 ns
     - +0.737 ns
   * - Clock pins over 150 ps at the typical corner
     - 54
     - none

With the 18-frame RTL the shift clocks then reached 3.587 ns (func 3.308
ns)::

   FAIL clock_insertion: at most 3.587 ns (shift shift_clk3 at u_core.u_bearing.g_held[0].x_q[11]$_DFF_PN0_/CLK; limit 3.5 ns)

The rings' gates took 0.55 ns from clock to gated clock: each gate's weak
output drove a wire to the first buffer of its tree, which the tree builder
puts in the middle of the tree, and the group trees padded every other
branch to the rings' arrival. The script now puts each functional clock
gate beside the first buffer of its tree before the group trees are built.

Tried and not taken: a region for each carrier's rings, in four slices of
the band's west side (the rest of the band east of them). With slices over
the band's whole width the detailed placer found no rows for the band's
other cells (DPL-0036). With the slices on the west 289 um, and the gates
moved, the routed layout gave 0.591 ns of skew against 0.461 ns without
them.

Reset trees
-----------

The first routed layout with both clock changes met setup but missed
recovery into the down-converter's rings::

   fail recovery/func/slow_1p08V_125C: -0.61405 ns (at least 0), u_core.u_dp_ctrl.dp_rst_func_n[1]$_DFF_PN0_/Q
        to u_core.u_ddc.g_ring[1].acc_next_i[13][3]$_DFF_PN0_/RESET_B; 7 of 17308 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.65714 ns (at least 0), rst_n to u_core.u_ddc.g_ring[1].acc_next_i[13][3]$_DFF_PN0_/RESET_B

The placement's repair had buffered the down-converter's datapath reset (6,349
loads) with 1,793 buffers, and its last registers sat behind about 70 of them
in series, 8 ns after the reset mux. The earlier rings' clock had hidden it.
A hook after the placement's repair now strips each of the nine datapath
reset nets of its buffers and drives it through a tree whose buffers each
stand beside the middle of at most eight loads: 938 buffers in 4 levels for
the down-converter's net. Recovery then passes with +2.28 ns (func) and
+3.56 ns (shift) at the slow corner.

Layout
------

Synthesis gives 88,306 cells (87,777 in run r21). The netlist fills 61.47%
of the frozen core less the corner after scan insertion. The flow from
synthesis to the final DEF ran twice from the committed scripts, in the
working checkout and in a fresh clone, with the same final DEF and netlist by
MD5 (``eb536dab...``, ``89bc1251...``). Global routing ended with 71 tracks
over on 57 gcell edges and none short of tracks, and detailed routing with
no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r22
   * - Setup, slow corner (sign-off)
     - -0.230 ns, one endpoint
     - +1.043 ns, all 57 ``slack`` items met
   * - Hold, fast corner (sign-off)
     - +0.064 ns
     - +0.065 ns
   * - Clock skew, func and worst shift group
     - 0.724, 0.715 ns
     - 0.412, 0.399 ns
   * - Clock insertion, func and shift
     - 3.30, 3.45 ns
     - 3.036, 3.103 ns
   * - Clock pins over 150 ps at the typical corner
     - 54
     - none (sign-off ``clocks`` 30 of 30)
   * - Hold buffers
     - 2.26%
     - 1.92%
   * - Chain lengths
     - 2,724 to 2,934 (7.2%)
     - 2,772 to 2,982 (7.0%)
   * - Workload power (sign-off, typical)
     - not run
     - 48.23 mW (clock tree 21.69)
   * - Wire length
     - not recorded
     - 6.29 m

The clock and layout figures are ``make check-layout``'s; the setup, hold,
clock slew and power figures are sign-off's (``--only
bench,slack,clocks,electrical,size,structure,routing,power,exceptions,sdc,constrained,placement,macros``
with ``--record``, which wrote ``runs/signoff.csv``). The release run of
this layout is run r23.
