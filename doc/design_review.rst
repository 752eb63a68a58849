Design review
=============

The plan was reviewed before any design work by reviewers who saw only the
requirements and the plan, and again later from a reading of the plan alone.
Each row gives the failing case that was shown, its severity, the fix that the
specification now carries, and the test or run that must show the fix
holding. A row whose test fails stays here, marked as failing, until the test
passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Feedback tap 31 needs the decision 33 symbols back, but only 32 were
       kept, so the newest overwrote it every symbol.
     - serious
     - A 48-decision history per carrier, packed 16 to a word in three words
       of the shared store.
     - bench ``+test=workload``: every FIFO word against the model after more
       than 40 symbols
   * - R2
     - The second dump, 18 frames after a pass start, lands on the next pass
       after its first ring reads.
     - serious
     - Both dumps in the lane's idle time, 1,288 + 32 c and 3,592 + 32 c
       cycles after its pass start.
     - bench ``+test=workload`` against the model; the ring's single port
       makes a collision a wrong sample
   * - R3
     - With offsets of c x 1,152, five lanes collide at the decision unit and
       overflow the shared store.
     - serious
     - Offsets c x floor(4,608 / C) from one counter, packed decisions
       (175 words for C = 5), feedback sections at fixed, disjoint times.
     - own regression at ``NUM_LANES`` = 3 and 5 against the model
   * - R4
     - MISO launched on the falling edge leaves 1 ns against a 4 ns pad.
     - serious
     - MISO launched on the rising edge, one turnaround byte after a read
       command.
     - sign-off timing of ``spi_miso`` in func and capture at every corner
       on the routed chip (run r06, met); the bench reads at 20 MHz
   * - R5
     - An SPI reset synchronized on ``spi_sck`` releases two edges into the
       first transaction, which then fails.
     - serious
     - SPI logic held in reset by the synchronized chip reset or
       ``spi_cs_n`` high and released at the fall of ``spi_cs_n``; write data
       in a holding register outside that reset.
     - bench reset runs: an access right after each reset, ``rst_n`` in
       mid-transaction, chip select raised right after a write
   * - R6
     - Memories hold X after reset, so X enters the taps and the loop for
       good.
     - serious
     - All nine memories cleared after every chip and datapath reset, before
       the first dump or pass, with a status bit.
     - four-state simulation of the final netlist after reset (``make
       xcheck``, run r06: no control output or memory word unknown); bench
       ``+test=dp_restart``, a datapath reset in mid-pass, against the model
   * - R7
     - ``scan_en`` timed against four staggered clocks misses by 8 ns and can
       change inside group 1's pulse.
     - serious
     - ``scan_en`` retimed on the falling edge of ``shift_clk3``; only the
       retimed enable reaches the scan pins and group muxes.
     - shift-mode sign-off timing on the routed chip and the shift
       simulation of every chain (run r06, both met); bench
       ``+test=test_mode`` checks the clocking
   * - R8
     - Bearing from raw cursor samples moves 0/45 degrees to 6.6/50.4 under
       a 0.5 echo one symbol late from 90 degrees.
     - serious
     - Bearing from each element's cursor samples correlated with the
       decisions (see S5 below), a spacing register, an arccosine step, a
       clamp and a valid bit.
     - bench ``+test=echo_bearing`` against the model and the true angle
   * - R9
     - An SRAM clock 0.5 ns early plus register spread breaks the 0.6 ns
       skew limit.
     - serious
     - SRAM clock pins balanced with their registers, at most 0.2 ns early;
       delay cells for the SRAM input hold.
     - own skew and hold-buffer checks on the routed layout (``make
       check-layout``, run r06: memory clock pins at most 0.14 ns early,
       hold buffers 0.88% of cell area)
   * - R10
     - The cell estimate was low, so the lane-count rule could drop to three
       lanes.
     - serious
     - Lean datapaths (three-multiplier complex products, shared
       multipliers, 8-bit power), lane count chosen from the first synthesis.
     - run r01, the first synthesis counted by unit
   * - R11
     - A 2,150 um die leaves no room for the pad ring around the core.
     - serious
     - Die about core + 700 um.
     - floorplan with the pad ring (run r02), held by the floorplan check in
       CI
   * - R12
     - Two lane rows plus the shared store left no pin channel, and the DDC
       band was too thin.
     - serious
     - Lane channels sized from the synthesized lane area, a centre band
       near 400 um, a DDC band near 250 um.
     - runs r02 and r03, the placed layouts with their pictures and
       utilization
   * - m1
     - Fifteen decisions and the tags make 34 bits.
     - minor
     - Payload words carry 14 decisions.
     - bench word comparison
   * - m2
     - The 9-sample decimator passes a neighbour's band edge at about -10 dB.
     - minor
     - Carriers on the 50 kHz grid fall on the decimator's nulls; the model
       states the rejection. A second-order decimator would double the
       accumulator flops and was not taken.
     - model measurement in the model's notes
   * - m3
     - ``tclk`` defined only in shift leaves the stagger counter unclocked in
       func and capture.
     - minor
     - ``tclk`` is defined in every mode.
     - sign-off's early ``constrained`` check in every mode, in CI
   * - m4
     - Status read raw by the SPI side can tear.
     - minor
     - Status snapshot at the fall of ``spi_cs_n``. PERF, which was still
       read raw, joined the snapshot after sign-off's crossing check found it
       (run r05).
     - bench status snapshot check; sign-off's crossing check (run r06)
   * - m5
     - A silent carrier gives a bearing of 45 degrees; noise near endfire
       pushes the ratio past 1.
     - minor
     - Valid bit and magnitude in the bearing word, ratio clamped.
     - bench bearing cases
   * - m6
     - Utilization on the final layout reads above the freeze figure.
     - minor
     - The 52% rule is measured on the netlist after scan plus the SRAMs,
       over the core less the reserved corner.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``tclk``, ``test_mode`` and ``scan_en`` tied low, the scan-enable
       retiming flop can power up at 1 and never be clocked, so every group
       mux selects a dead shift clock and ``rst_n`` cannot recover the chip.
     - serious
     - The retiming flop is cleared while ``test_mode`` is 0 and its output
       is gated by ``test_mode``.
     - every bench run holds ``tclk``, ``test_mode`` and ``scan_en`` low from
       time 0, and sign-off's gate-level runs start from random states;
       bench ``+test=test_mode``
   * - S2
     - Bursts arrive at unknown times; training started at enable has ended
       before the burst, so the payload has no known start.
     - serious
     - A burst detector per carrier (differential quadrant correlation with
       the sync pattern) starts training, initializes the loop and the word
       count, and ends adaptation and output after the burst.
     - bench ``+test=repeated`` (two bursts at random times) and every model
       case
   * - S3
     - Feedback joined before the phase rotation must turn with the Doppler
       phase, leaving 95% of an echo at 200 Hz.
     - serious
     - The feedback sum joins after the rotation; feedback taps update with
       the unrotated error.
     - bench ``+test=doppler`` against the model
   * - S4
     - The step normalized by the span power alone diverges at -24 dBFS,
       since 32 feedback taps also adapt.
     - serious
     - The feedback regressors' constant power is added before the
       reciprocal.
     - bench ``+test=weak`` against the model; model convergence figure
   * - S5
     - Bearing from the equalizer's weights is biased by about 4 degrees
       when the weights null an echo outside the spans.
     - serious
     - Bearing from each element's cursor samples correlated with the
       rotated decisions over the burst.
     - bench ``+test=echo_far`` against the model and the true angle

Review of the clock-gating change
---------------------------------

The change to clock gating in release 1.1 was reviewed twice. The first
review read the requirements and the plan of the change and found G1 to G4.
The second reviewer saw only the hand-off sheet, the revised specification
and the interface, worked cases through them and found C1 to C5. C1 is the
case of G1 found again, and C2 and C3 were answered by the RTL as it stands,
so for those the specification's wording was the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With gating a lane's banks and the clock below their gates draw
       current only in its pass, about 1,111 of every 4,608 cycles, so an
       IR check on the run's average credits the lane 0 quadrant on the west
       edge with about a quarter of the load that the grid sees as steady
       for 9.6 us.
     - serious
     - The own IR check also takes the worst 256-cycle window of the
       sustained run in the west half, scaled by 1.25, against 2% per rail.
     - ``make check-ir``, items ``ir_window_vdd`` and ``ir_window_vss``, on
       the final layout of 1.1 and on 1.0's (run r11)
   * - G2
     - The enable multiplexers removed by gating are near 0.13 mm2, so the
       1.0 core would read near 49% for the 1.1 netlist, outside the CI
       floorplan check's 52 +/- 1%.
     - minor
     - The core is sized again from the 1.1 netlist; pads keep their order
       and sides.
     - ``make check-floorplan`` in CI and ``make check-layout`` item
       ``utilization`` (52.13%, run r11)
   * - G3
     - The gate samples its test input at its own clock pin, earlier than
       its registers by the tree below it, and adds its own setup, so the
       test input has less than the 6.25 ns that the retimed scan enable
       has at the registers.
     - minor
     - The budget is stated at the gate pins and timed as the gate's check
       in shift at both corners. Group 0's gates have no early branch of
       their own; the scan-enable net is buffered by load.
     - sign-off ``slack`` in shift at both corners; ``make gate-timing``
       (run r11)
   * - G4
     - The 1.0 rule puts a lockup latch wherever a chain passes between
       clock branches of a group, and every gate starts a branch, so the
       chains would gain a latch at every gate.
     - minor
     - Gated subtrees are leaves of the group's balanced tree; lockup
       latches stand only between a group's main and SPI clock muxes.
     - ``make check-layout`` item ``chain_lockups`` (2 latches), hold in
       shift at the fast corner, ``make shift-sim`` (run r11)
   * - C1
     - A lane's gated banks run at about 22% duty in the run's average,
       so the average understates their current in the pass by about 4.5
       times, beyond the 1.25 margin.
     - serious
     - As G1.
     - as G1
   * - C2
     - A datapath reset closes the enables of the per-carrier banks of the
       down-converter, the decision unit and the bearing unit; if their
       start values came from a synchronous clear, no edge would reach
       them, and a carrier would restart in payload with a stale phase.
     - serious
     - Every gated bank keeps its asynchronous reset, which clears it with
       the gate closed; no bank relies on a synchronous clear at a reset.
       The specification now says so, and why the register file, FIFO and
       feedback store also open their gates in reset.
     - bench ``+test=dp_restart`` (a datapath reset in mid-pass, then every
       FIFO word against the model) and ``+test=bist``; the extra bench's
       memory clear check
   * - C3
     - The PERF maxima would survive a datapath reset if the symbol maximum
       loaded only on a symbol's result.
     - minor
     - The bank's enable also has the datapath-not-running term, which
       clears it at each start; the specification's table left the term
       out and now lists it.
     - ``make restart-check`` (in CI): a check bound into the register
       file holds the maxima at 0 from each restart of ``+test=dp_restart``
       to the first symbol end, and fails on a copy of the RTL without the
       term; PERF itself is not read over SPI right after a restart
   * - C4
     - The shift budget of the test input left out the launch arrival, the
       scan-enable net and the 0.3 ns uncertainty, and the group mux selects
       on the same net are not timed.
     - minor
     - The budget is written in full. The mux selects sit beside the
       retiming flop at the clock root and are held by case analysis in
       shift timing, so their own path stays untimed (listed as open).
     - sign-off ``slack`` in shift; ``make gate-timing``; the select path
       is not covered
   * - C5
     - The tap write data's duty (23.4%) did not fit its listed enable, a
       write-back slot (about 11%).
     - minor
     - The register loads after every tap read, written back or not; the
       table now says so.
     - ``make gate-duty``

Review of the spare cells and the bearing ECO
---------------------------------------------

The plan for release 1.2, a base layout with spare cells and the bearing
fix as a metal-only ECO on it, was reviewed twice. The first review read
the requirements and the plan and found E1 to E6. A second reviewer saw
only the hand-off sheet and the revised specification, worked cases
through the fix and the ECO with the model, the patched RTL and the ECO's
netlist, and found R1 to R10; all are minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The main path can miss tap ``cursor + 2`` only where the start
       parity plus the cursor is even. ``lanes3`` fails at cursor 12 on
       parity 0, while ``echo_far`` and ``doppler`` (parity 1, cursor 12)
       are right, so a fix keyed to one parity leaves ``lanes3`` wrong and
       moves those two off the main path.
     - serious
     - Tap ``cursor + 3`` exactly where ``p + cursor`` is even, confirmed
       by the model over every case, phase and class.
     - the model's bearing sweep before and after (specification, bearing
       unit); new cases ``bearing_even0`` and ``bearing_odd1`` fail on the
       base RTL and pass on the patched RTL and the ECO's netlist (run
       r16)
   * - E2
     - No register holds the burst's start parity: the detector's and the
       decision unit's parities are loaded again at later dumps and at
       every service, and a spare flop with its clock tied low holds
       nothing.
     - serious
     - One spare flop per lane, loaded from the service parity at the
       lane's burst start pulse, its clock pin joined by metal to a leaf
       of the decision unit's ungated clock; the ``[frozen]`` table's
       ``except`` covers spare flops alone.
     - ECO sign-off ``frozen`` and ``slack``; ``make check-layout`` on the
       ECO's chip (skew and hold measured again, run r16)
   * - E3
     - For a cursor of 29 to 31 the shifted tap does not exist: a 5-bit
       ``29 + 3`` wraps to 0.
     - serious
     - No shift at a cursor of 29 and above, in the specification, the
       model and the RTL; the ``limits`` words stay as they are.
     - the ``limits`` bench run on the ECO's netlist; new case
       ``bearing_cursor28`` takes the shift to tap 31 (run r16)
   * - E4
     - Sign-off compares only the checkout's files with the lock, so a
       patch that changed the bench would be judged on an unlocked bench.
     - serious
     - The patch changes no file of ``tb/``, and ``make eco-copy`` stops if
       it does. The committed cases' expected words are written again in
       the copy by the patched model and the committed generators, and
       ``build/eco/changed_words.txt`` lists each changed word.
     - ``make eco-copy`` in CI; its stop seen once on a patch that adds a
       file to ``tb/``; the lock check of the base (run r16)
   * - E5
     - A skew aim of 0.5 ns is already missed by the base's tree (0.551 ns
       in shift group 2 in run r15).
     - minor
     - The base and the ECO's chip keep the 0.6 ns limit.
     - ``make check-layout`` on both (run r16)
   * - E6
     - The flow repairs antennas with new diode cells, which a metal-only
       change may not add.
     - minor
     - Each spare group holds an antenna diode, and the ECO's router cures
       antennas by metal bridges alone.
     - the ECO script's antenna check and sign-off ``antenna`` and ``drc``
       on the ECO's chip (run r16)
   * - R1
     - ``except = ["spare_*"]`` excused all 1,863 spare cells, so a map that
       joined a spare buffer to a clock net would pass.
     - minor
     - The exception names spare flops alone (``spare_*_flop``).
     - ECO sign-off ``frozen`` (run r16)
   * - R2
     - The four-state census left every spare flop out, the four that
       hold functional state too, so a wrong reset on one would not show.
     - minor
     - The census counts every spare flop whose clock pin is not on a tie
       net.
     - ``make xcheck`` on the ECO's netlist, and once with one spare
       flop's reset put back on its tie (run r16)
   * - R3
     - The four clocked spare flops are on no scan chain, so test patterns
       see them as unknown.
     - minor
     - The integration notes name them. Stitching them into a chain by
       metal would change the chain order that is handed off, so it is
       not done.
     - not covered: no test pattern is generated by the project
   * - R4
     - The tap follows the current cursor but the start parity of the
       burst, so a cursor write in mid-burst moves the tap off the main
       path (44 degrees of error in the model).
     - minor
     - The specification tells you to write the cursor only while no
       burst is open.
     - not covered by a run
   * - R5
     - Releases 1.1 and 1.2 read the same ID word, so a host cannot tell
       the tap rules apart.
     - minor
     - Stated in the specification. Changing the ID would change a word
       that the locked bench checks.
     - not covered
   * - R6
     - A later ECO that points ``ECO_PATCH`` and ``ECO_GATES`` at new files
       alone would drop the bearing fix, since every ECO starts from the
       base.
     - minor
     - The specification says that a later patch and map must carry the
       bearing fix too, with its cases.
     - not covered by a run
   * - R7
     - The map checked the polarity of the cursor-sample bits but not of
       the two decision registers that it reads.
     - minor
     - Every register that the map reads is checked.
     - the ECO run (run r16)
   * - R8
     - The ECO's log timed only the new nets, not the clock leaves, reset
       nets and register outputs that it loaded more.
     - minor
     - The log times every path through every touched net.
     - the ECO run's log; sign-off ``slack`` and ``electrical`` (run r16)
   * - R9
     - The buffer of the service parity stood 272 um from its source and
       farther from its loads.
     - none
     - The buffer is taken at the centroid of its four loads.
     - the ECO run (run r16)
   * - R10
     - The floorplan check allowed spare groups of three rows where the
       specification says two, and the tap rule was worded three ways.
     - minor
     - The check holds two rows; one wording in the RTL, model and
       specification.
     - ``make check-floorplan`` (run r16)

The second reviewer also worked through, and found right: the tap rule,
RTL and model for every cursor 0 to 31 with both parities; the gate map by
hand over all 64 input combinations with bit 1 of the cursor-sample
register held inverted, and the ECO netlist's cone of each lane's
``curs_valid`` over all 8,192 combinations of its leaves; the parity flops'
clock, reset and tie connections; fanout of at most 7 on every touched net;
the parity load two cycles after the commit stage with services at least
921 cycles apart; the three new cases and ``dp_restart`` on the patched
RTL and the three new cases failing on the base RTL; and the sweep table,
reproduced from eight model runs.

Review of the burst detector change
-----------------------------------

Release 1.3 mends bursts lost where the bursts of neighbouring beacons
overlap. A first plan, a second-order decimator, was reviewed before it was
built. That review found that its 2,944 flops would fill the frozen core to
about 56%, that a modulated neighbour's rejection rose by about 3.6 dB on
average rather than doubling in dB, and that the weights of the first
windows after a start were left open. The model then showed the wider window
moving bearings by up to 8.9 degrees (run r18), and the plan taken instead
sums the detector's phase-step products over all 16 elements. A reviewer
who saw only the hand-off sheet and the revised specification found B1 to
B5 in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan's only route for a change after release 1.2 was a
       metal-only ECO on the base of 1.1's RTL, whose 77 free spare flops
       cannot hold the 2,048 flops and 16 multipliers of the change.
     - serious
     - Release 1.3 is a new layout in the frozen outline from RTL that
       holds both the bearing tap rule and the new detector; the bearing
       cases join the main bench, and the ECO section names the commit at
       which release 1.2's ECO runs.
     - the layout and sign-off of release 1.3; sign-off ``bench`` with the
       three bearing cases
   * - B2
     - Two beacons that the array sees at the same phases, both at
       broadside, give a sum that is 16 times element 0's product, so a
       burst that element 0 loses is lost again.
     - serious
     - The specification states the limit with the model's figures for
       four beacons at broadside: at equal levels every burst is found and
       22 of 1,344 payload symbols are wrong.
     - ``model/measure.py overlap --broadside`` (run r18)
   * - B3
     - A write of ``lane_en`` in the middle of a dump window would leave
       the elements of one dump split between taken and held.
     - minor
     - None needed: ``lane_en`` takes effect at a symbol boundary, which no
       lane's dump window crosses; the specification says so.
     - the bench's ``limits`` case, which runs with a lane disabled
   * - B4
     - The data flow text still named element 0, the clock gating table
       had no row for the new banks, and one sentence of the detector
       section had lost its start.
     - minor
     - The text, the gating table and the sentence are corrected.
     - the specification
   * - B5
     - The idle-lane count, the bearing table and the expected words were
       measured with the element-0 detector; a grazing arrival can move the
       detecting dump and with it the start parity.
     - minor
     - The model's figures are measured again and every committed case's
       expected words written again from the model, which the RTL matches
       word for word. No grazing case was added.
     - the model's notes; the bench's twelve runs and the five cases with
       true bearings

Review of the down-converter window and step change
---------------------------------------------------

Release 1.4 mends overlapping bursts that are lost or decoded wrongly where
the array sees neighbouring carriers' beacons from about one direction. The
down-converter weighs 18 frames for each dump (two nine-frame integrations
in series) in place of a plain nine-frame sum, the feedback step is an
eighth of what it was, payload services take half of ``mu``, and wait
services train on the sync symbols. The change was reviewed twice by
reviewers who saw only the hand-off sheet, the revised specification and
the model. The first review (W1 to W8) saw a 14-frame window (a nine-frame
and a five-frame integration in series); W5, a clock gate count, is left
out, since the split of the rings' gate that it counted was taken back. The
second (V1 to V8) saw the 18-frame window that replaced it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Four beacons within a few degrees of one direction with the
       150 kHz beacon exactly 4 dB below the other three at -12 dBFS: the
       150 kHz burst is lost (its detector peaks at 21 of 31); 2 of 60 such
       scenes lose it. The sweep with levels drawn within 4 dB rarely puts
       a beacon at the bound.
     - serious
     - The 18-frame window: with one beacon exactly 4 dB below the others
       none of 800 scenes loses a burst, from any directions, and the
       specification states that bound once. ``measure.py overlap
       --corner`` measures the corner.
     - ``model/measure.py overlap --corner`` (run r22)
   * - W2
     - Four beacons at -12 dBFS near azimuth 4 degrees, elevation 27
       degrees: the 150 kHz burst decodes 2 of 14 payload symbols wrong; at
       broadside 3 of 40 scenes have a wrong symbol.
     - serious
     - Mended within 2 dB with three and four lanes, not at 4 dB: the
       training window and the cross section (release 1.6, see X1 to X6)
       leave none of 9,600 scenes from within 5 degrees of one direction
       wrong at equal levels and within 2 dB, 4 of 9,600 within 4 dB, and
       1 of 800 with one beacon exactly 4 dB below; with five lanes 1 of
       1,600 within 2 dB and 1 of 1,600 within 4 dB. The specification
       states the rates. Failing at 4 dB, and with five lanes within 2 dB.
     - ``model/measure.py overlap --looks one --scenes 9600``, ``--corner``
       and ``--lanes 5``; cases ``overlap_one``, ``overlap_one_equal``,
       ``overlap_one_levels``, which the case generator's payload check
       judges
   * - W3
     - A five-lane chip: the 25 kHz lane passes a 50 kHz beacon only about
       4 dB down, and two overlapping bursts on 25 and 50 kHz are both lost.
     - minor
     - Not mended; listed as a weakness of the five-lane chip. No carrier
       slot on the 50 kHz grid is free below 225 kHz.
     - ``model/measure.py rejection`` with five lanes
   * - W4
     - The detection floor, and the levels at which the step first
       saturates, moved with the window's higher gain (45/64 against 9/16).
     - minor
     - The specification states the levels of the window taken (gain
       81/128: about -38 dBFS, -30 dBFS at the reset ``mu``, -27 dBFS at
       0xC0).
     - the model's notes (signal level, step at -24 dBFS)
   * - W6
     - More than the first dump after a start is short: the second dump of
       carriers 1 and 3 also reaches back before the start.
     - minor
     - The specification says which dumps are short (with the 18-frame
       window the first two of every carrier); the model and the RTL
       agree.
     - the bench's twelve runs against the model
   * - W7
     - A cursor of 0 decodes 4 of 14 payload symbols of a clean beacon
       wrong at some arrival times (also with release 1.3's model).
     - minor
     - Not mended; listed as a weakness.
     - none
   * - W8
     - ``train_len`` = 1 at the reset cursor leaves 39 of 126 payload
       symbols of a clean beacon wrong; from a cursor of 24 the sync
       training makes up for it.
     - minor
     - No claim is made for short trainings; listed as a weakness.
     - none

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The dump gain falls from 45/64 to 81/128 (0.9 dB), so the
       detection floor moves from about -39 to -38 dBFS: the weak case at
       -38.5 dBFS finds 0 of 6 bursts over 6 carrier phases (the 14-frame
       window 6 of 6), and at -36 dBFS 1 of 28 payload symbols is wrong.
     - moderate
     - Kept: the specification states -38 dBFS. A dump of ``acc >>> 6``
       would keep the floor but moves the levels at which the detector
       and the step saturate, which were not measured again.
     - the model's notes (signal level)
   * - V2
     - The overlap figures of the specification were the 14-frame
       model's.
     - moderate
     - Measured again with the 18-frame window and written once in the
       burst detector section.
     - ``model/measure.py overlap`` (run r22)
   * - V3
     - The 100 kHz bursts of ``bearing_even0``, ``bearing_odd1`` and
       ``bearing_cursor28`` read up to 2.9, 2.0 and 2.3 degrees high in
       elevation over 12 carrier phases (1.5, 0.9 and 0.9 with the 14-frame
       window).
     - moderate
     - Kept as the price of the lower leakage; the specification's bearing
       table and text give the figures, and every case but ``lanes5`` stays
       within 3 degrees.
     - ``model/measure.py bearing``; the chip testbench's bearing monitor
   * - V4
     - The bearing table matched neither window, and its claim that the
       ``workload`` 200 kHz beacon stays above 3 degrees was false (0.2
       degrees).
     - minor
     - Table measured again; the claim removed.
     - ``model/measure.py bearing``
   * - V5
     - The accumulation rule read literally adds the dump frame's mix to
       ``acc_next`` before the dump adds it again.
     - minor
     - The rule is written for places 0 to 7 and the dump at place 8
       apart.
     - the bench against the model
   * - V6
     - Accumulators of 23 and 22 bits where 22 and 21 suffice (a mix is at
       most 16,384; 81 and 45 times it), 256 registers that copy a sign.
     - minor
     - 22 and 21 bits in the RTL and the specification; the model checks
       both widths.
     - ``model/test_model.py``; the bench against the model
   * - V7
     - "No dump window of any lane crosses a symbol boundary" is false for
       18-frame windows, and the specification did not say whether a
       disabled lane's carrier accumulates.
     - minor
     - Reworded: no dump's 16 element writes straddle a boundary, and the
       down-converter runs every carrier.
     - none (documentation)
   * - V8
     - The model's comment named 14 frames, and it checked the width of
       ``acc`` but not of ``acc_next``.
     - minor
     - Comment mended; both widths checked.
     - ``model/test_model.py``

Review of the training window and the cross section
---------------------------------------------------

Release 1.6 mends most of W2 with two parts: a step from the sync or the
training clears the feed-forward taps outside ``cursor - 2`` to
``cursor + 5``, and the decision unit's cross section subtracts the
neighbours' leakage with their recent decisions. The change was reviewed
from the hand-off sheet, the specification, the model and the RTL of the
change. The review ran the cross section's RTL alone against the model's
cross functions over 3,000 random services at three, four and five lanes
(no cross sum differed), the window's bounds at every cursor, and model runs
of its own. Those benches and runs are not committed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - An echo D symbols late lies on tap ``cursor - 2 D``, so the window
       keeps only echoes up to one symbol late. One beacon at -12 dBFS with
       a 0.7 echo two and four symbols late: the training error grows from
       0.143 and 0.144 to 0.198 and 0.215 of the reference (release 1.5
       against 1.6), the payload error from 0.132 and 0.134 to 0.181 and
       0.196; at -30 and -33 dBFS with the four-symbol echo from 0.197 and
       0.336 to 0.299 and 0.481. No payload symbol was wrong in these runs.
     - moderate
     - Not mended in release 1.6; the specification states which echoes
       the window keeps. A window mirrored to ``cursor - 5`` to
       ``cursor + 2`` restored the two-symbol echo (0.146) and left the
       first 800 one-direction scenes within 4 dB as they are (1 wrong),
       but was not measured further.
     - none in the project (the review's model runs)
   * - X2
     - A lane disabled in a running datapath keeps its last three recent
       decisions in the other carriers' cross sums, where the
       specification said a disabled lane gives empty entries.
     - minor
     - The specification now says that such a lane holds its recent
       decisions with the rest of its carrier's state, as the interface
       says of the burst state and the taps. The model does not cover a
       change of ``lane_en`` while the datapath runs.
     - none (documentation)
   * - X3
     - Nothing checks that a service ends only after the cross section's
       walk of the one before it. Driven alone with services 60 cycles
       apart at five lanes, the section formed 5,875 of 15,000 cross sums
       wrongly.
     - minor
     - A testbench check bound into the cross section fails a service
       that ends before the walk is back at rest, or two that end in one
       cycle. In the chip's runs the walk takes at most 24, 45 and 72
       cycles at three, four and five lanes, and services come at least
       1,536, 1,152 and 921 cycles apart.
     - ``make cross-walk-check`` (in CI), which also shows the check
       failing on a copy of the RTL whose walk never ends
   * - X4
     - The bearing tables were the model's of release 1.5 (``workload``
       azimuth 1.6 degrees where 2.0 is measured, ``lanes3`` elevation 0.8
       where 1.1 is).
     - minor
     - Measured again on the model of release 1.6.
     - ``model/measure.py bearing``
   * - X5
     - The README, row W2 and the clock gating section still described
       release 1.5 (a count of 252 gates, without the cross section's 14).
     - minor
     - Brought to release 1.6.
     - none (documentation)
   * - X6
     - The RTL changes after release 1.5's freeze and adds about 3,500 cells and
       1,440 scan flops to a core that already holds 61.46% against the
       52% of the freeze.
     - moderate
     - A new synthesis, layout and sign-off from the new RTL (run r28) in
       the outline frozen with release 1.1, rather than a metal-only ECO,
       which the spare cells could not carry.
     - run r28
