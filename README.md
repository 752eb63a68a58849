# Conversano-USBL

Conversano-USBL is the receiver chip of an inverted-USBL navigation system for
AUVs and ROVs. A 4 x 4 hydrophone array hears phase-shift-keyed bursts from up
to four beacons, each on its own carrier; the chip down-converts the sixteen
elements, finds each burst, equalizes it with a multichannel
decision-feedback equalizer, and reports the payload symbols and the beacon's
azimuth and elevation through a FIFO that a host reads over SPI. It is built
in IHP SG13G2 at 115.2 MHz: four equalizer lanes with nine SRAMs, scan and
memory BIST, in a 60-pad ring.

![Routed layout](doc/layout.png)

The picture is the routed chip of release 1.6 (run r28; made by `make
doc-image`, with the rails, the memories' Metal5 grid and the fill cells
hidden): the pad ring, the ADC interface and down-converter band on the
west, the four lanes with their tap stores and sample rings, the shared
feedback store in the centre, and the reserved northeast corner. The die is
2,845 um square. The specification's floorplan section shows the cells of
each unit in their own colour (`doc/units.png`) and the routing density
(`doc/routing.png`); the unit map's legend cannot be read at this
picture's size, so the README keeps the routed picture.

**Status: Release 1.6 is the current release. It is not signed off.** Its
RTL and scripts are those of commit 3dcd813, from which a fresh clone ran
the layout to the GDS, the own checks and the sign-off command with
`--record` (run r28), since the new RTL moves the figures that sign-off
compares (4.0% more cells, as the first layout of the change, run r27,
showed). The release commit 2b25940 adds that record, and the hand-off
set was made at it. The run gives:

| Configuration | Verdict | Open |
|---|---|---|
| `signoff/conversano.toml` | SIGNOFF OPEN: 27 passed; the record written with `--record`, so not compared | the routing check's top-layer item, a fault of the check (a `tool:` row of `signoff/pending`) |

Every own check passed on the layout (check-layout 14 of 14, check-corner
3 of 3, check-ir 10 of 10, the chain flush, the four-state check and the
BIST on the final netlist). The bench's twelve runs pass on the RTL and on
the synthesized and the final netlist (sign-off's `gatesim`, 24 of 24),
and the fifteen cases with true bearings on the RTL in sign-off's coverage
runs, `overlap_one_equal` and `overlap_one_levels` among them, whose
expected words the case generator now checks against the symbols sent.
The lock check is not applicable in the release folder, which has no
locked set beside it, and passes in the working checkout (`signoff lock`).
The hand-off set of 16 files (`make handoff`) names commit 2b25940,
clean; its GDS is `d4f429b9...`, `conversano_chip.v` `6cd81ab2...` and
`conversano_chip_pg.v` `75f03498...`.

Release 1.5 is commit e5372be (run r25, rebuilt as run r26 at cb4703d),
release 1.4 e238654 (run r23), release 1.3 64e9c7d (run r20), release 1.2
80e46bc (run r17), release 1.1 549ba39 and release 1.0 cdee80a; `make
signoff` in a clone of each rebuilds it. The first layouts of release 1.5's
acquisition (run r24, at 4d0ef0d) and of release 1.6's cross section (run
r27, at c2c28e5) did not become releases.

### Changes in release 1.6

* The decision unit has a cross section. Each carrier keeps its three
  recent decisions, and each carrier's 3 (C - 1) cross taps on the other
  carriers' recent decisions form a cross sum that joins the feedback sum
  before the decision. The taps adapt with the carrier's feedback step and
  are cleared at the start of a burst. They subtract the leakage of the
  50 kHz neighbours, which the feed-forward taps cannot set apart when the
  array sees the beacons from about one direction. The section works
  serially after each service, in 3 (C - 1) (C + 1) cycles (45 with four
  lanes), so the symbol time and the loop from the combiner register to the
  phase are unchanged (the specification's cross section).
* A step from a sync or training service clears the feed-forward taps
  outside the training window, `cursor - 2` to `cursor + 5`, so only
  128 taps adapt through the training and the others join in with the
  payload.
* Each carrier's cross-section state runs on its lane's clock and shifts in
  that lane's scan group, which keeps the eight chains within 10% of each
  other.
* `overlap_one_equal` and `overlap_one_levels` now decode every payload
  symbol as sent, in the model and on the RTL, and their rows have left
  `signoff/pending`, so the case generator's payload check judges them as
  it judges every other case. The register reset values are unchanged.
* The chip is a new layout of the new RTL with release 1.5's scripts, in
  the outline frozen with release 1.1's RTL.

The main figures of the release runs of 1.5 and 1.6 (runs r25 and r28;
`runs/signoff.csv` holds the figures that sign-off compares):

| Figure | Release 1.5 (run r25) | Release 1.6 (run r28) |
|---|---|---|
| Cells after synthesis (sign-off `synth_cells`) | 88,346 | 91,833 |
| Cells and cell area in the routed layout, spare cells included | 113,223, 2,445,766 um2 (23,471 um2 of it spare cells) | 117,917, 2,588,780 um2 (23,471 um2 of it spare cells) |
| Utilization after scan insertion, core less corner | 61.46% | 63.99% |
| Workload power (sign-off `power_mw`, func, typical) | 48.4 mW (clock tree 20.8, registers 18.0, logic 4.1, SRAMs 1.9, pads 3.5) | 49.6 mW (clock tree 23.0, registers 18.3, logic 4.1, SRAMs 1.9, pads 2.3) |
| Worst setup (func and capture), slow corner | +0.973 ns | +0.947 ns |
| Worst recovery, slow corner | +3.09 ns (func), +1.29 ns (shift and capture) | +1.82 ns (func), +1.17 ns (shift and capture) |
| Worst hold, fast corner | +0.063 ns | +0.056 ns |
| Clock insertion (func, shift) and worst skew | 3.03, 3.17 ns; 0.51 ns | 3.00, 3.15 ns; 0.45 ns |
| Hold buffers | 1.92% | 1.93% |
| IR at 1.25 x: func average, func worst window, shift (VDD / VSS) | 0.35/0.29%, 0.93/0.79%, 0.23/0.21% | 0.36/0.30%, 1.07/0.86%, 0.30/0.28% |
| Chain lengths | 2,772 to 2,982 flops (7.0%) | 2,947 to 3,202 flops (8.0%) |
| Worst bearing error of the cases with true bearings | 2.89 degrees | 2.54 degrees |
| One-direction overlap scenes with a wrong payload symbol (model, 9,600 a row: equal, within 2 dB, within 4 dB) | 9, 21, 53 | 0, 0, 4 |
| Moving beacons with a wrong payload symbol at 2.5 and 3 m/s (model, 400 draws each) | 0 and 0 | 0 and 0 |
| Sign-off verdict | SIGNOFF OPEN, 27 passed (record run) | SIGNOFF OPEN, 27 passed (record run) |

### Changes in release 1.5

* The decision unit acquires each burst before it tracks it. A wait or
  training service before burst symbol 96 (the sync and the first 64
  training symbols) adapts with twice `mu` (at most 255), and the payload
  keeps half of `mu`. The phase loop runs with `kp_shift` and `ki_shift` as
  written in every service, so a moving beacon stays in lock through the
  payload. The register reset values are unchanged. The larger step lets
  the 512 feed-forward taps converge within the training (the
  specification's decision unit section).
* New cases, whose decided payload the case generator checks against the
  symbols sent: `overlap_one` (four beacons at -12 dBFS from one
  direction, which release 1.4's model decodes with 1 of 14 symbols wrong),
  `moving_away` and `moving_closer` (one 200 kHz beacon at 2.5 m/s), and
  `overlap_one_equal` and `overlap_one_levels`, two scenes from one
  direction that still decode one payload symbol wrong and stand in
  `signoff/pending` as listed misses. Every case's expected words come from
  the new model, and the cases with true bearings run in sign-off's
  coverage runs on the RTL.
* The chip is a new layout of the new RTL with release 1.4's scripts, in the
  outline frozen with release 1.1's RTL.

### Changes in release 1.4

* The down-converter weighs the 18 frames up to each dump by two nine-frame
  integrations in series (1 to 9 to 1, with 0 on the dump's own frame) in
  place of a plain nine-frame sum, with a second accumulator ring per
  carrier. A neighbour 50 kHz away falls on a double null, and a modulated
  one is rejected by 14.4 to 14.9 dB on average and 13.6 dB at worst,
  against 11 and 8.5 dB.
* The decision unit adapts the feedback taps with an eighth of the step it
  used, adapts payload with half of `mu`, and trains the wait services
  between a detection and the first training symbol on the known sync
  symbols.
* With four beacons that overlap, every burst is found and given a valid
  bearing from any directions while no beacon is more than 4 dB weaker than
  the others, and beacons from separate directions are decoded without a
  wrong symbol (the specification's burst detector section). From within a
  few degrees of one direction, 9 of 1,600 scenes at equal levels still have
  a wrong payload symbol, against 441 with release 1.3's model.
* Four new cases (`overlap_cluster`, `overlap_close`,
  `overlap_close_levels`, `overlap_workload`) hold the scenes of beacons
  from about one direction; the case generator fails when a case with true
  bearings decides a payload symbol other than the one that was sent, and
  release 1.3's model fails all four. The `limits` case's generator searches
  its noise seed, and every case's expected words come from the new model.
* The clock script moves the west band's tree buffers into the band and puts
  each clock gate beside the first buffer of its tree, and a hook after the
  placement's repair builds the datapath resets as buffer trees (run r22).
  The chip is a new layout in the outline frozen with release 1.1's RTL.

### Changes in release 1.3

* The burst detector of every lane sums the phase-step products of all 16
  elements before it quantizes the step, where it used element 0 alone. A
  neighbouring carrier's leakage, which reaches the elements from another
  direction, then adds out of phase, and each element counts with its
  power. Four beacons on the reset carriers from the directions of the
  `workload` case are all found, decoded and given a bearing, whatever
  their arrival times, while no beacon is more than 2 dB weaker than the
  others, and all found and given a bearing up to 4 dB, as the model
  measures it (the specification's burst detector section). Two new cases,
  `overlap` and `overlap_spread`, each lose a burst with release 1.2's
  detector and pass on the new RTL.
* The bearing tap rule of release 1.2's ECO is now in the RTL: each lane
  holds its burst's start parity in a register of its own, on a scan chain.
  The three bearing cases and the two overlap cases run in sign-off's bench
  with the bearing error monitor, held to 3 degrees.
* The ADC interface's three assertions rest while the chains shift, at the
  first edge after shift and at the first edge after a reset with `clk`
  stopped. The bench is built with assertions on, and `make shift-assert`
  runs the `test_mode` run with the ADC lines moving while the chip shifts,
  which fired them on all eight lines before.
* The chip is a new layout of that RTL in the outline frozen with release
  1.1's RTL. The netlist fills 57.31% of the core less the reserved corner
  after scan insertion, against 52% at the freeze, and the clock script
  pads early gated subtrees up to the clock's mean. The metal-only ECO of
  release 1.2 is no longer built; its patch, gate map, script and
  configuration stay in the checkout and run at commit 80e46bc.
* The interface, the integration notes and the specification correct
  thirteen statements (read points, status copy, FIFO slots, the first bit
  clock edge, lane disable, `clear_busy`, PERF, the strap widths, the burst
  start service, the bearing bound, the `scan_out` strobe window and
  `spi_miso` on a shared bus).

### Changes in release 1.2

* The bearing unit now takes the tap `cursor + 3` where the burst's start
  parity plus the cursor is even and the cursor is at most 28, and `cursor +
  2` otherwise, and each lane holds the start parity of its burst (the
  specification's bearing section). In the reference model every echo case
  is then within 3 degrees in both parity classes up to a cursor of 28.
  Three new cases (`bearing_even0`, `bearing_odd1`, `bearing_cursor28`)
  fail on 1.1's RTL (16.41, 9.26 and 13.24 degrees, run r16) and pass on
  the ECO's netlist (0.59, 0.20 and 1.21 degrees, run r17).
* The fix is a metal-only ECO (`eco/`, `flow/eco.tcl`, `make eco` at 80e46bc) on the
  base's routed database: 73 spare cells in 13 groups, four spare flops
  joined to their unit's leaf clock nets, 151 nets routed again with 21,714
  um of wire added, and no cell added, removed, resized or moved. The
  specification's metal-only ECO section gives the procedure for later
  ECOs.
* The base layout carries 81 groups of 23 spare cells on a grid of about
  195 um (1,863 cells, 21,604 um2), placed and fixed before global
  placement (the specification's floorplan section).
* The clock tree is that of run r15, with leaves of up to 120 um below the
  clock gates. With it the base's cell area is 2.1% under 1.1's, or 3.1%
  without the spare cells, and the clock tree's power falls from 23.1 to
  21.1 mW.
* `make signoff` builds and signs off the base and the ECO's chip and hands
  off the ECO's chip. Release 1.1's testbench passes unchanged on the base.

### Changes in release 1.1

* 244 latch clock gates with a test input clock the register banks of at
  least 8 bits that load rarely (the specification's clocking section lists
  each bank, its enable and its duty in the workload run). Function, ports,
  pads, modes, clocks and constraints are as in 1.0, and the testbench of 1.0
  passes unchanged, bit-exact against the model.
* The clock trees are built through the gates, each gated subtree a leaf of
  its group's tree. The chains pass between gated and free registers of a
  group without lockup latches, which stand only between a group's main and
  SPI clock muxes (2 latches).
* The core is sized again from the 1.1 netlist (2,142 um square, die 2,845
  um against 2,185 and 2,891 um in 1.0), and the VSS pads now join the core
  ring as the VDD pads do.
* The own IR check adds the worst 256-cycle window of the sustained run.
* A second bench checks the memory clear after every reset, the clock gates'
  inputs after reset and in shift, and the lanes' symbol time in PERF.
* The hand-off's chain flush and BIST summaries name the netlist and the
  chain file by file name and SHA-256, and the specification's power
  section says why the own IR check's power differs from sign-off's.

Targets of the hand-off sheet on the routed chip of release 1.6
(run r28):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, func, shift and capture, slow and fast corners, 5% OCV | slack >= 0 | worst setup +0.947 ns (func, capture), +1.551 ns (shift), worst recovery +1.82 ns (func), +1.17 ns (shift, capture) at the slow corner, worst hold +0.056 ns at the fast corner; all 57 slack items met | r28, sign-off |
| Clock-gating checks at the gates' enable and test pins | slack >= 0 | worst setup +1.551 ns, hold +0.295 ns at the enables; test input in shift +1.603 ns setup, +6.955 ns hold | r28, `make gate-timing` |
| Setup and hold uncertainty in every mode | 0.3 ns, 0.05 ns | as the limits (sign-off `sdc` check passes) | r28, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 3.00 ns (func), 3.15 ns (shift) | r28, `make check-layout` |
| Clock skew per domain and per shift group | at most 0.6 ns | 0.45 ns (worst domain, clk), 0.43 ns (worst group) | r28, `make check-layout` |
| Clock slew (sign-off `clocks`) | at most 150 ps at the typical corner | all 30 `clocks` items met | r28, sign-off |
| SRAM clock pins against their unit's registers | at most 0.2 ns early | 0.138 ns early at most | r28, `make check-layout` |
| Hold buffers | under 8% of cell area | 1.93% (5,030 cells, spare cells left out of the area) | r28, `make check-layout` |
| Static IR drop at 1.25 x worst power, fed from the pads | 2% per rail | func average 0.36% (VDD), 0.30% (VSS) at 122.5 mW; worst window 1.07%, 0.86% at 131.5 mW; shift 0.30%, 0.28% | r28, `make check-ir` |
| Static IR drop at the workload's power (sign-off) | 1.6% | passes (`ir` 2 of 2, 0.203% VDD, 0.134% VSS) at 49.6 mW | r28, sign-off |
| Chain lengths | within 10% | 2,947 to 3,202 flops, 8.0% apart; 2 lockup latches | r28, `make check-layout` |
| Hold at the SRAM inputs, fast corner | slack >= 0 at every memory | worst +0.056 ns (lane 3 tap store, BIST address) | r28, `make memory-hold` |
| Memory BIST on the final netlist | passes on all nine SRAMs | passes; a stuck cell in each memory in turn is reported in its own map bit | r28, `make bist-netlist` |
| Shift simulation, chain flush (0011) | every chain shifts | all 8 chains, every position | r28, `make shift-sim` |
| Four-state check after reset | no control output unknown | none, over 18,432 cycles | r28, `make xcheck` |
| TopMetal2 spacing (5 um beside lines over 5 um wide, over 50 um) | no pair closer | closest such pair 5.00 um | r28, `make check-layout` |
| Reserved corner | no cell, no Metal1 to Metal5 | none | r28, `make check-corner` |
| Symbol time of a lane | at most 1,152 cycles | 1,111 | bench `+test=workload`, r28 sign-off |
| Combiner register to updated phase | at most 10 cycles | 9 | bench `+test=workload`, r28 sign-off |
| Bearing error of the cases with true bearings | at most 3 degrees | 2.54 degrees at worst (`bearing_even0`), 0.22 to 1.06 in the overlap cases, 0.16 and 0.17 in the moving cases; the monitor fails a run over 3 degrees | r28, sign-off coverage runs |
| Overlapping bursts of the four reset carriers | every burst found, decoded and given a bearing | the nine overlap cases pass against the model on the RTL (sign-off's `chip_tb` runs), and the case generator checks every one of their payload symbols against the symbols sent; the model finds every burst and gives it a bearing up to a 4 dB level difference from any directions and decodes beacons from separate directions without a wrong symbol, and from within 5 degrees of one direction none of 9,600 scenes at equal levels or within 2 dB, but 4 of 9,600 within 4 dB, 1 of 800 with one beacon exactly 4 dB below, and with five lanes 1 of 1,600 within 2 dB and 1 of 1,600 within 4 dB have a wrong payload symbol (**not met** at 4 dB and with five lanes, open items) | r28, sign-off coverage runs; `model/measure.py overlap` |
| Payload of a moving beacon | every payload symbol decoded | none of 800 model draws at 2.5 and 3 m/s wrong; `moving_away` and `moving_closer` pass on the RTL | r28, sign-off coverage runs; `model/measure.py moving` |
| Die area (locked outline of 1.1) | at most 8,094,025 um2 | 8,094,025 um2, 2,845 x 2,845 um | r28, sign-off `goals` |
| Utilization at freeze | 52% of the core less the reserved corner | the frozen netlist's 51.97%; release 1.6's netlist 63.99% after scan insertion, spare cells apart | r28, `make check-layout` |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.0% of branches | r28, sign-off, and in CI |
| Mutants | sign-off's bars | met (96.7% of all and 85.0% of the control mutants); 4 survivors, listed below | r28, sign-off |
| DRC and LVS | clean | no marker from the kit's main and density rules, LVS passes; the extra rule decks were not run on this GDS | r28, sign-off |

RTL freeze: release 1.6's RTL, with the training window and the cross
section, is frozen at commit 3dcd813. The outline is the one frozen with
release 1.1's RTL (commit 1fccc55), which the limits hold: a core of
2,142.24 x 2,143.26 um in a die of 2,845 um square. Any later change to the
RTL or the layout needs a reason from a report, a review or a failing test,
and a fix on masks goes through the spare cells as the specification's
metal-only ECO section describes.

Open items:

* Sign-off's top-layer item counts the signal ports and the bond pads they
  stand on, whose pins are drawn on TopMetal2, as nets above Metal5. This is
  listed as a fault of the check (a `tool:` row). It fails the same way with
  the command's version 1.6d in runs r07, r09, r11, r12, r14 to r17, r20
  and r23 to r28, and the project's own `make check-corner` stands in and
  finds no signal wire above Metal5.
* Overlapping bursts from beacons that the array sees within 5 degrees of
  one direction are all found and given a valid bearing up to a 4 dB level
  difference. The training window and the cross section decode every
  payload symbol of 9,600 scenes at equal levels and of 9,600 within 2 dB
  in the model, but 4 of 9,600 scenes within 4 dB (scenes 557, 1,862, 3,164
  and 5,556, 5 symbols in all) and 1 of 800 with one beacon exactly 4 dB
  below the others (scene 590) still have a wrong payload symbol, and so
  do 1 of 1,600 scenes within 2 dB (scene 1,488) and 1 of 1,600 within 4 dB
  (scene 557) on a chip with five lanes (`measure.py overlap --looks one
  --scenes 9600`, `--corner`, `--lanes 5`). The specification's decoding of
  overlapping bursts is therefore not met from one direction at 4 dB, nor
  with five lanes within 2 dB. Their bearings err by up to 7.2 degrees. No
  case of the chip's testbench holds one of these scenes.
* The training window keeps the feed-forward taps of an echo up to one
  symbol late. The taps of a later echo adapt from 0 in the payload, so
  such a burst decodes with less margin than in release 1.5 (in the
  review's model runs, a 0.7 echo two and four symbols late raised the
  payload's error from 0.13 to 0.18 and 0.20 of the reference at -12 dBFS,
  with no wrong symbol; the design review's X1). No case of the chip's
  testbench has such an echo.
* The netlist of release 1.6 fills 63.99% of the core less the reserved
  corner after scan insertion (release 1.5: 61.46%), where the hand-off
  sheet fixes the core at 52% at the RTL freeze. The outline is the one
  frozen with release 1.1's RTL, whose die area the limits hold; the
  down-converter's rings now hold 5,504 flops (22 and 21 bits for each part
  of each element and carrier).
* The routed cell area is 2,588,780 um2 with 23,471 um2 of spare cells,
  30.5% over release 1.2's 1,984,170 um2, so the target of release 1.1,
  less cell area than release 1.0's 1,974,904 um2, stays missed.
* The kit's extra DRC rule decks are left out of the whole sign-off
  (`decks.extra_rules = false`), as a release of over 10,000 cells leaves
  them out too. They ran apart from it (`make drc-extra`) on the GDS of
  releases 1.0, 1.1 and 1.2 with no marker (runs r08, r12 and r17, 2.7 to
  3.2 hours on this machine), and have not run on the GDS of releases 1.3
  to 1.6.
* The memory BIST runs (`make bist-rtl`, `bist-netlist`) each hold one
  cell of one memory stuck at 0 or 1 and judge the fail map and the BIST's
  length. The memory model has no coupling or address-decoder faults, so a
  march that kept its length and wrote and read both values but in another
  address order would pass them; this was found by reasoning, and no such
  mutant was tried.
* The group clock muxes' selects are held by case analysis in shift-mode
  timing, so the path from the scan-enable retiming flop to them is not
  timed. They sit beside that flop at the clock root (review finding C4).
* The clearing of the PERF maxima at a datapath restart (review finding C3)
  is checked on the registers behind PERF (`make restart-check`), but no run
  reads PERF over SPI right after a restart. The check is bound into the
  RTL's register file, so it runs on the RTL alone and not in sign-off's
  mutant runs, which read the RTL flattened.
* Sign-off's mutant check on release 1.6's RTL (run r28; its bars met,
  96.7% of all mutants and 85% of the control mutants caught) leaves 7 and
  93 (a term of a clock gate's enable in the bearing unit stuck at 1) and
  101 (a term of an operand load in the decision unit stuck at 1), which
  change no output by the schedule or because the extra loads are never
  read, and 90, which needs a reset shorter than the interface allows. A
  lane's tap write data gate without its clear term is not caught by any
  run either.
* The lanes' logic lies mostly outside their floorplan channels. Holding
  the lanes there raised the wire length by 25 to 38% and overflowed
  global routing (run r10), so the placement stays free.
* Release 1.6 has 91,833 synthesized cells at 4 lanes (release 1.5:
  88,346; the cross section adds most of the difference) against the
  sheet's estimate of about 31,000; 3 lanes
  would give only three carriers and seven SRAMs (run r01 explains why the
  lane count stays at 4).
* The bench's twelve runs take 180 s in sign-off's bench check (run r28),
  over its 40 s note, and the fifteen cases with true bearings add about
  45 s each, which slows the mutant and netlist runs.
* The hand-off SPEF and the Liberty models made from it rest on the kit's
  single nominal extraction model, and the Liberty models leave out what
  `doc/integration.rst` lists.
* Weaknesses the reference model shows for release 1.6's RTL: the
  detection floor is about -38 dBFS, 0.9 dB above the 14-frame window's;
  the 100 kHz bursts of the three bearing cases read up to 2.9 degrees high
  in elevation over 12 carrier phases, and `bearing_even0` run at a cursor
  of 13 read 3.2 degrees high in release 1.5's model (not measured again);
  at a cursor of 29 and above the bearing tap cannot move and the even
  class errs by up to 19.2 degrees of azimuth in `workload`; the 25 kHz lane of a five-lane chip lies off the decimator's
  nulls, rejects a 50 kHz neighbour by only 5.1 to 7.0 dB and reads its
  bearing 7.1 to 9.3 degrees low in azimuth; an idle lane has reached 20
  of 31 sync steps on a neighbour's echo, against a detect level of 22; a
  moving beacon's bearing errs by up to 3.5 degrees at 2.5 m/s and 5.9
  degrees at 3 m/s (50 kHz, `measure.py moving`; release 1.4's model up to
  3.7 and 7.0 on any carrier), beyond the 3 degrees that the bearing cases hold.
  Run r21 also saw, with the 14-frame window, a cursor of 0 decode 4 of 14
  symbols of a clean beacon wrong at some arrival times and `train_len` = 1
  at the reset cursor leave about a third of the payload wrong; these were
  not measured again (the design review's W1 to W8 and V1 to V8).
* A lane disabled in a running datapath holds its three recent decisions,
  which stay in the other carriers' cross sums until it is enabled again or
  the datapath restarts (the design review's X2; the model does not cover a
  change of `lane_en` while the datapath runs).
* `bearing_cursor28` no longer fails with release 1.1's tap (0.6 degrees
  with tap `cursor + 2` in the model), so of the three bearing cases only
  `bearing_even0` and `bearing_odd1` tell the two rules apart (4.1 and 5.4
  degrees with tap `cursor + 2`, the specification's bearing table);
  `bearing_cursor28` still takes the rule's tap 31.
* The locked `test_mode` run shifts with the ADC lines at 0, so it cannot
  fire the ADC interface's assertions; `make shift-assert` adds the moving
  lines, in CI but not in sign-off's bench.
* The bearing tap follows the cursor as written, so a cursor written in
  mid-burst moves it off the main path (44 degrees in the model of release
  1.2), and releases 1.1 to 1.3 read the same ID word (review findings R4
  and R5).
* A transaction whose chip select falls within two `clk` cycles after
  `rst_n` rises can be decoded from a later edge; the interface forbids that
  window.

## Using the repository

The design is specified in `doc/` (reStructuredText): the specification with
its floorplan and clocking, the interface (pins, registers, SPI, FIFO words,
resets), the integration notes (pad list, test protocol, BIST, start-up) and
the design review. The reference model and its test cases are in `model/`
and `tests/cases/`, the RTL in `rtl/`, the testbench in `tb/`, the constraints
by mode in `constraints/`, the layout scripts in `flow/`, the sign-off
configuration in `signoff/` (with the list of open items,
`signoff/pending`), and the run records in `runs/`. Everything that
names a particular synthesis, layout, simulation or equivalence tool is in
`tools/`, whose README gives their versions and the step each one runs.

The project needs the IHP SG13G2 kit, OpenROAD-flow-scripts, OpenROAD,
KLayout (the GDS merge, the kit's seal ring and fill, and the TopMetal2
check), Verilator, Python 3 with NumPy, the tools named in
`tools/README.rst`, and the installed sign-off command `signoff`, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make check` | the test command: everything that continuous integration runs, ending on a pass and fail count |
| `make synth` | synthesis into `build/synth/`, with cell counts by unit |
| `make place` | floorplan, pad ring, SRAMs, power grid, scan insertion and placement into `build/flow/` |
| `make gds` | clock trees, routing and the GDS with seal ring and fill |
| `make signoff` | the whole sign-off: the layout to the GDS, its own checks and simulations, the sign-off command, the memory hold and clock gates' timing tables, and the hand-off set |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (`HANDOFF=` moves them): GDS, LEF, functional Liberty of each corner, netlist with and without supplies, SPEF and its extraction note, one self-contained SDC for each mode, chain order, pad list, the chain flush and BIST results, and a manifest of checksums and the commit |
| `make check-layout`, `check-corner`, `check-ir` | the project's own checks of the final layout (each has a `-mutations` target that shows it failing on broken inputs) |
| `make shift-sim`, `xcheck`, `bist-netlist` | the chain flush, the four-state check after reset and the memory BIST on the final netlist (the flush and the BIST run again only when the layout or their bench has changed) |
| `make bist-rtl`, `bist-rtl-mutations` | the memory BIST on the RTL, clean and with one stuck cell in each memory, judged by `STATUS` over SPI and the time to `irq`; and the same check on copies of the RTL with one line broken, which must fail it |
| `make layout-image`, `make doc-image` | the pictures of the placed and the routed layout |
| `make unit-map`, `make doc-unit-map` | the routed layout's cells by unit and its routing density per 100 um tile (the specification's copies are `doc/units.png` and `doc/routing.png`) |
| `make drc-extra` | the kit's extra DRC rule decks on the final GDS through the sign-off command, on every core (`signoff/extra_drc/`) |
| `make memory-hold` | the worst hold slack at each memory's pin groups at the fast corner, from a sign-off run (`SIGNOFF_RUN=`) |
| `make gate-timing` | the worst setup and hold slack at the clock gates' enable and test pins by mode and corner, from a sign-off run |
| `make gate-duty` | each clock gate's enable duty over the workload run of the RTL |
| `make bench` | every testbench run on the RTL, with the RTL's assertions on |
| `make shift-assert` | the ADC interface's assertions through shift and capture: the chip's `test_mode` run with the ADC lines changing while it shifts, and the interface alone through shift, capture and a reset with `clk` stopped, also in four states |
| `make regression` | the bench at 3 and 5 lanes against the model |
| `make restart-check` | the PERF maxima cleared at a datapath restart, on the RTL and on a copy without the clear, which must fail |
| `make cross-walk-check` | the cross section's walk over its taps ended before each service, at three, four and five lanes, and on a copy of the RTL whose walk never ends, which must fail |
| `make model`, `make cases` | the model's self-test, and the test cases from the model |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
