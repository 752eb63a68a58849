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

The picture is the ECO's routed chip of release 1.2, the hand-off chip
(run r17; made by `make doc-image`, with the rails, the memories' Metal5
grid and the fill cells hidden): the pad ring, the ADC interface and
down-converter band on the west, the four lanes with their tap stores and
sample rings, the shared feedback store in the centre, and the reserved
northeast corner. The die is 2,845 um square. The
specification's floorplan section shows the cells of each unit in their own
colour (`doc/units.png`) and the routing density (`doc/routing.png`); the
unit map's legend cannot be read at this picture's size, so the README
keeps the routed picture.

**Status: Release 1.2, commit 80e46bc, is the current release. Neither of
its two configurations is signed off.** Release 1.2 is a base layout with
spare cells and a metal-only ECO on that base that corrects the bearing
tap. The hand-off set is taken from the ECO's chip. The release run (run
r17: `make signoff` in a fresh clone of that commit, started in the first
minute of a session after its CI run, then `make handoff` in the same
build) gives these verdicts:

| Configuration | Verdict | Open |
|---|---|---|
| Base (`signoff/conversano.toml`) | SIGNOFF OPEN: 28 checks passed, record 18 of 18 | the routing check's top-layer item, a fault of the check (a `tool:` row of `signoff/pending`) |
| ECO's chip (`signoff/conversano_eco.toml`) | SIGNOFF OPEN: 29 checks passed, record 19 of 19, `[frozen]` 9 of 9, goals 5 of 5 | the same item |

Every own check passed on both layouts, the front-end masks of the ECO's
chip equal the base's on all 18 layers, and the checkout's twelve locked
bench runs pass on the patched RTL and on the ECO's netlist. The lock check is not applicable in
the release folder, which has no locked set beside it, and passes in a
clone of the release commit that has (run r17). The base of release 1.2 is
frozen at commit 28cb384, and its RTL is that of 1.1, frozen at 1fccc55.

Release 1.1 is commit 549ba39 and release 1.0 is commit cdee80a. `make
signoff` in a clone of either commit rebuilds that release (runs r14 and
r09, each SIGNOFF OPEN with the same top-layer item open).

### Changes in release 1.2

* The bearing unit now takes the tap `cursor + 3` where the burst's start
  parity plus the cursor is even and the cursor is at most 28, and `cursor +
  2` otherwise, and each lane holds the start parity of its burst (the
  specification's bearing section). In the reference model every echo case
  is then within 3 degrees in both parity classes up to a cursor of 28.
  Three new cases (`bearing_even0`, `bearing_odd1`, `bearing_cursor28`)
  fail on 1.1's RTL (16.41, 9.26 and 13.24 degrees, run r16) and pass on
  the ECO's netlist (0.59, 0.20 and 1.21 degrees, run r17).
* The fix is a metal-only ECO (`eco/`, `flow/eco.tcl`, `make eco`) on the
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

The main figures of both release runs of 1.1 and 1.2 (run r17's record has
the full table):

| Figure | Release 1.1 (run r14) | 1.2 base (run r17) | 1.2 ECO's chip (run r17) |
|---|---|---|---|
| Workload power (sign-off `power_mw`, func, typical) | 47.5 mW | 46.2 mW | 46.2 mW |
| Power parts: clock tree, registers, logic, SRAMs, pads | 23.1, 16.0, 3.9, 1.9, 2.5 mW | 21.1, 16.0, 3.9, 1.9, 3.3 mW | 21.1, 16.0, 3.9, 1.9, 3.3 mW |
| Cells in the routed layout | 97,223 | 97,478 | 97,478 |
| Cell area in the routed layout | 2,026,269 um2 | 1,984,170 um2 (1,962,566 without spares) | 1,984,170 um2 |
| Spare cells: count, area, used | none | 1,863, 21,604 um2, none used | 1,863, 21,604 um2, 73 used in 13 groups |
| Worst setup (func and capture, shift), slow corner | +0.986 ns, +0.771 ns | +0.958 ns, +1.161 ns | +0.958 ns, +1.161 ns |
| Worst hold, fast corner | +0.030 ns | +0.075 ns | +0.073 ns |
| Clock insertion (func, shift) and worst skew | 2.92, 3.18 ns; 0.50 ns | 3.05, 3.08 ns; 0.53 ns | 3.05, 3.09 ns; 0.53 ns |
| Hold buffers | 2.17% | 2.17% | 2.17% |
| IR at 1.25 x: func average, func worst window, shift (VDD / VSS) | 0.37/0.33%, 0.44/0.39%, 0.25/0.25% | 0.33/0.29%, 0.42/0.39%, 0.20/0.20% | 0.33/0.29%, 0.42/0.39%, 0.20/0.20% |
| Chain lengths | 2,120 to 2,328 flops | 2,120 to 2,328 flops | 2,120 to 2,328 flops |
| Signal wire length | 5.66 m | 5.57 m | 5.59 m |
| `[frozen]`: cells added, removed, resized, moved; nets routed again | - | - | 0, 0, 0, 0; 156 |
| Worst bearing error of the new cases | - | 16.41 degrees (fails) | 1.21 degrees |
| Sign-off verdict | SIGNOFF OPEN, 29 passed | SIGNOFF OPEN, 28 passed | SIGNOFF OPEN, 29 passed |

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

The table gives the main figures of both release runs; run r12's record
has the full table (run r14 repeats its figures), and run r11's the instances and cell area by unit. The
1.0 power parts and windowed IR drop come from sign-off's power check and
the own IR check run again on 1.0's final layout (run r11's record).

| Figure | Release 1.0 (run r09) | Release 1.1 (run r14) |
|---|---|---|
| Workload power (sign-off `power_mw`, func, typical) | 172.6 mW | 47.5 mW (72.5% less; target at most 120.8 mW) |
| Power parts: clock tree, registers, logic, SRAMs, pads | 65.9, 91.7, 4.5, 1.9, 8.6 mW | 23.1, 16.0, 3.9, 1.9, 2.5 mW |
| Instances after synthesis | 86,876 | 74,842 |
| Cells in the routed layout | 102,322 | 97,223 |
| Cell area in the routed layout | 1,974,904 um2 | 2,026,269 um2 (+2.6%, open) |
| Core and die | 2,185 x 2,189 um, die 2,891 um | 2,142 x 2,143 um, die 2,845 um |
| Utilization at freeze, after scan | 51.73% | 52.14% |
| Worst setup (func and capture, shift), slow corner | +1.106 ns, +1.513 ns | +0.986 ns, +0.771 ns |
| Worst hold, fast corner | +0.036 ns | +0.030 ns |
| Clock insertion (func, shift) and worst skew | 2.50, 2.53 ns; 0.38 ns | 2.92, 3.18 ns; 0.50 ns |
| Hold buffers | 0.88% | 2.17% |
| IR at 1.25 x: func average, func worst window, shift (VDD / VSS) | 0.64/1.25%, 0.97/1.71%, 0.21/0.35% | 0.37/0.33%, 0.44/0.39%, 0.25/0.25% |
| Chain lengths | 2,119 to 2,327 flops | 2,120 to 2,328 flops |
| Signal wire length | 5.63 m | 5.66 m |
| Sign-off verdict | SIGNOFF OPEN, 29 passed | SIGNOFF OPEN, 29 passed |

Targets of the hand-off sheet, on the ECO's chip of release 1.2, the
hand-off chip (run r17). The base meets each of them with the figures of
run r17's record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, func, shift and capture, slow and fast corners, 5% OCV | slack >= 0 | worst setup +0.96 ns (func, capture) and +1.16 ns (shift, recovery; setup +1.43 ns) at the slow corner, worst output setup +1.80 ns, worst hold +0.073 ns at the fast corner; all 57 slack items met | r17, sign-off |
| Clock-gating checks at the gates' enable and test pins | slack >= 0 | worst setup +2.41 ns, hold +0.24 ns; test input in shift +2.03 ns setup | r17, `make gate-timing` |
| Setup and hold uncertainty in every mode | 0.3 ns, 0.05 ns | as the limits (sign-off `sdc` check passes) | r17, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 3.05 ns (func), 3.09 ns (shift) | r17, `make check-layout` |
| Clock skew per domain and per shift group | at most 0.6 ns | 0.53 ns (worst domain), 0.40 ns (worst group) | r17, `make check-layout` |
| SRAM clock pins against their unit's registers | at most 0.2 ns early | 0.133 ns early at most | r17, `make check-layout` |
| Hold buffers | under 8% of cell area | 2.17% (4,250 cells, spare cells left out of the area) | r17, `make check-layout` |
| Static IR drop at 1.25 x worst power, fed from the pads | 2% per rail | func average 0.33% (VDD), 0.29% (VSS) at 121.1 mW; worst window 0.42%, 0.39% at 103.8 mW; shift 0.20%, 0.20% | r17, `make check-ir` |
| Static IR drop at the workload's power (sign-off) | 1.6% | passes (`ir` 2 of 2) at 46.2 mW | r17, sign-off |
| Chain lengths | within 10% | 2,120 to 2,328 flops, 8.9% apart; 2 lockup latches; the four parity flops are on no chain | r17, `make check-layout` |
| Hold at the SRAM inputs, fast corner | slack >= 0 at every memory | worst +0.073 ns (lane 2 sample ring, BIST address) | r17, `make memory-hold` |
| Memory BIST on the final netlist | passes on all nine SRAMs | passes; a stuck cell in each memory in turn is reported in its own map bit | r17, `make bist-netlist` |
| Shift simulation, chain flush (0011) | every chain shifts | all 8 chains, every position | r17, `make shift-sim` |
| Four-state check after reset | no control output unknown | none, over 18,432 cycles, the four clocked spare flops included | r17, `make xcheck` |
| TopMetal2 spacing (5 um beside lines over 5 um wide, over 50 um) | no pair closer | closest such pair 5.00 um | r17, `make check-layout` |
| Reserved corner | no cell, no Metal1 to Metal5 | none | r17, `make check-corner` |
| Symbol time of a lane | at most 1,152 cycles | 1,111 | bench `+test=workload`, r17 sign-off |
| Combiner register to updated phase | at most 10 cycles | 9 | bench `+test=workload`, r17 sign-off |
| Bearing error of the new cases on the ECO's netlist | at most 3 degrees | 1.21 degrees at worst (`bench_max_bearing_error_deg`) | r17, ECO sign-off `goals` |
| Metal-only ECO | no cell added, removed or moved; clock tree unchanged but for the listed sinks; front-end masks equal | 0 cells added, removed, resized or moved; 156 nets routed again (goal at most 200); `[frozen]` 9 of 9; 18 front-end layers equal | r17, ECO sign-off, `make compare-masks` |
| Die area (locked outline of 1.1) | at most 8,094,025 um2 | 8,094,025 um2, 2,845 x 2,845 um | r17, sign-off `goals` |
| Utilization at freeze | 52% of the core less the reserved corner | 52.13% after scan insertion, spare cells apart | r17, `make check-layout` |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | r17, sign-off, and in CI |
| Mutants | sign-off's bars | met (96.7% and 85%); 4 survivors, each with its reason below | r17, sign-off |
| DRC and LVS | clean | no marker from the kit's main and density rules, LVS passes; no marker from the extra rule decks either, run apart on the release's ECO GDS | r17, sign-off and `make eco-drc-extra` |

RTL freeze: the RTL of release 1.1 is frozen at commit 1fccc55, and the
base layout of release 1.2 at commit 28cb384. The ECO's RTL is 1.1's with
`eco/bearing_tap.patch`. The base's netlist after scan insertion fills
52.13% of a core of 2,142.24 x 2,143.26 um less the reserved corner, with
the spare cells apart, in a die of 2,845 um square (runs r10, r11 and r16).
Any later change to the RTL or the base layout needs a reason from a
report, a review or a failing test, and a fix on masks goes through
`eco/`.

Open items:

* The routed cell area of release 1.1 is 2,026,269 um2 against 1,974,904
  um2 in 1.0 (+2.6%), so the job's target of less cell area than 1.0 is
  missed on the released chip, although synthesis gives 97,158 um2 less
  and the routed chip has 5,099 fewer cells (97,223 against 102,322). Its
  clock tree is 83,700 um2 larger than 1.0's and its hold buffers 26,600
  um2 larger, against 69,000 um2 less logic (runs r11 and r12). The tree's
  size came from its leaves: the gates' registers lie spread over their
  units, so the release's 4,358 leaf nets clock 4.1 pins each, against 5.6
  in 1.0. Cloning the gates by location (run r13) and feeding them from
  their group's root (run r15) did not help; leaves of up to 120 um below
  the gates did, and the head's layout had 1,949,331 um2 of cells, 1.3%
  under 1.0 (run r15). Release 1.2 (run r17) has 1,984,170 um2 with its
  21,604 um2 of spare cells, 0.5% over 1.0, and 1,962,566 um2 without them,
  0.6% under, so the target stays missed with the spare cells counted.
* Sign-off's top-layer item counts the signal ports and the bond pads they
  stand on, whose pins are drawn on TopMetal2, as nets above Metal5. This is
  listed as a fault of the check (a `tool:` row). It fails the same way with
  the command's version 1.6d in runs r07, r09, r11, r12 and r14 to r17, in
  both of 1.2's configurations, and the project's own `make check-corner`
  stands in and finds no signal wire above Metal5.
* The kit's extra DRC rule decks are left out of the whole sign-off
  (`decks.extra_rules = false`), as a release of over 10,000 cells leaves
  them out too. They ran apart from it through `make drc-extra`'s sign-off
  configuration on the GDS of releases 1.0 and 1.1, with no marker (runs
  r08 and r12, 2.7 hours on this machine for 1.1), and on the ECO's GDS
  of release 1.2 (`make eco-drc-extra`, run r17, 3.2 hours).
* The group clock muxes' selects are held by case analysis in shift-mode
  timing, so the path from the scan-enable retiming flop to them is not
  timed. They sit beside that flop at the clock root (review finding C4).
* The clearing of the PERF maxima at a datapath restart (review finding C3)
  is checked on the registers behind PERF (`make restart-check`), but no run
  reads PERF over SPI right after a restart. The check is bound into the
  RTL's register file, so it runs on the RTL alone and not in sign-off's
  mutant runs, which read the RTL flattened.
* Four mutants survive sign-off's mutant check in runs r14 and r17 (its
  bars are met). Survivors 5 and 93 (a term of a clock gate's enable in the bearing
  unit stuck at 1) and 101 (a term of an operand load in the decision unit
  stuck at 1) change no output, by the schedule or because the extra loads
  are never read. Survivor 90 needs a reset shorter than the interface
  allows. A lane's tap write data gate without its clear term is not caught
  by any run either: the clear then writes stale data only if a lane has
  trained nonzero taps before a datapath reset, and no run resets the
  datapath that late.
* Lanes 0 and 3 lie outside their floorplan channels (8% and 1% of their
  cells inside). Holding the lanes there raised the wire length by 25 to
  38% and overflowed global routing (run r10), so the placement stays free.
* The chip has 74,842 synthesized instances at 4 lanes (97,223 cells in
  the routed chip) against the sheet's estimate of about 31,000; 3 lanes would
  give about 68,600 at 1.0's size but only three carriers and seven SRAMs
  (run r01 explains why the lane count stays at 4).
* The bench's twelve runs take 124 to 129 s in sign-off's bench check (run
  r17), over its 40 s note, which slows its mutant and netlist runs.
* The hand-off SPEF and the Liberty models made from it rest on the kit's
  single nominal extraction model, and the Liberty models leave out what
  `doc/integration.rst` lists.
* Weaknesses the reference model shows: in release 1.1 and the base of
  1.2 the bearing can lose accuracy when the burst's start parity plus the
  cursor is even (up to 16 degrees in the new cases); release 1.2's ECO
  moves the tap there, but at a cursor of 29 and above the tap cannot move
  and that class keeps its error (3.8 degrees of elevation in `doppler` at
  cursor 29); an idle lane has reached 20
  of 31 sync steps on a neighbour's echo, against a detect level of 22; a
  modulated neighbour 50 kHz away is rejected by only about 11 dB; a fifth
  carrier's 25 kHz reset frequency lies off the decimator's nulls.
* In the four-state run of the ECO's final netlist, `scan_out` is unknown
  in 10,373 of the 18,432 cycles in functional mode (run r17). It follows
  the last flop of each chain, and it has no function outside shift, so the
  check reports this apart.
* The four spare flops that hold the lanes' start parities in 1.2's ECO
  are on no scan chain, so test patterns must treat them as unknown; the
  tap follows the cursor as written, so a cursor written in mid-burst
  moves it off the main path (44 degrees in the model); and 1.1 and 1.2
  read the same ID word (review findings R3 to R5).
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
| `make signoff` | the whole sign-off of the base and of the ECO's chip: the base to the GDS, its own checks and simulations, its sign-off command, memory hold table and clock gates' timing table; then `make eco`, the same checks of the ECO's chip, the front-end mask comparison, the ECO's sign-off, and the hand-off set |
| `make eco` | the metal-only ECO: the patch in `eco/` on a copy of the checkout in `build/eco/src`, the changed case words in `build/eco/changed_words.txt`, synthesis of the patched RTL, the gate map on the base's spare cells, and the ECO's final views and GDS |
| `make eco-checks`, `make eco-signoff` | the own checks and `make compare-masks` on the ECO's chip, and its sign-off (`signoff/conversano_eco.toml`, run in the copy) with its memory hold and gate timing tables |
| `make compare-masks` | every front-end layer of the ECO's GDS against the base's by XOR (`compare-masks-mutations` shows it failing on a moved cell) |
| `make eco-drc-extra` | the kit's extra DRC rule decks on the ECO's GDS |
| `make handoff` | the hand-off views of the ECO's chip in `build/handoff/` (`HANDOFF=` moves them): GDS, LEF, functional Liberty of each corner, netlist with and without supplies, SPEF and its extraction note, one self-contained SDC for each mode, chain order, pad list, the chain flush and BIST results, and a manifest of checksums and the commit |
| `make check-layout`, `check-corner`, `check-ir` | the project's own checks of the final layout (each has a `-mutations` target that shows it failing on broken inputs) |
| `make shift-sim`, `xcheck`, `bist-netlist` | the chain flush, the four-state check after reset and the memory BIST on the final netlist (the flush and the BIST run again only when the layout or their bench has changed) |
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
| `make model`, `make cases` | the model's self-test, and the test cases from the model |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
