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

The picture is the routed chip of release 1.1 (runs r11, r12 and r14 give
the same layout; made by `make doc-image`, with the rails, the memories' Metal5
grid and the fill cells hidden): the pad ring, the ADC interface and
down-converter band on the west, the four lanes with their tap stores and
sample rings, the shared feedback store in the centre, and the reserved
northeast corner. The die is 2,845 um square. The
specification's floorplan section shows the cells of each unit in their own
colour (`doc/units.png`) and the routing density (`doc/routing.png`); the
unit map's legend cannot be read at this picture's size, so the README
keeps the routed picture.

**Status: Release 1.1, commit 549ba39, is the current release. It is not
signed off.** Its release run (run r14: `make signoff` in a fresh clone of
that commit, started first thing in a session after its CI run, then `make
handoff` in the same build) gives SIGNOFF OPEN: 29 checks passed, and the
routing check's top-layer item is open as a fault of the check (a `tool:`
row of `signoff/pending`). Every own check passed. Run r12, the first
release run of the same commit, gave the same layout and verdict. The RTL
of 1.1 is frozen at commit 1fccc55.

Release 1.2 is in work at the head and not released. It has two parts,
built by one `make signoff`. The base is 1.1's RTL and testbench with the
clock script of run r15 and 81 groups of spare cells; **the base of release
1.2 is frozen at commit 28cb384** (its layout scripts and settings; later
commits change the ECO, the checks and the documents, not the base's
layout). The ECO's chip corrects the bearing tap on that base by metal
alone: the bearing unit now takes tap `cursor + 3` where the burst's start
parity plus the cursor is even (the specification's bearing section), mapped
onto 73 spare cells with no cell added, removed or moved, and its front-end
masks equal the base's. The hand-off set is taken from the ECO's chip. Run
r16 built both at the head, and `make signoff` in a fresh clone of ecd36e7
rebuilt the same layouts: both configurations give SIGNOFF OPEN with only
the `tool:` row of the routing check open (28 and 29 checks passed, record
18 of 18 and 19 of 19), the ECO's `[frozen]` table and the mask comparison
pass, the new cases' worst bearing error is 1.21 degrees, and every own
check passes on both layouts. Neither is signed off. The release run of 1.2
has not been made. Run r16's record gives the figures of 1.1, the base and
the ECO's chip side by side.

Release 1.0 is commit cdee80a, and `make signoff` in a clone of that commit
rebuilds it (run r09: SIGNOFF OPEN, 29 checks passed, the same top-layer
item open).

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

Targets of the hand-off sheet, on the final routed chip of release 1.1 (run r14):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, func, shift and capture, slow and fast corners, 5% OCV | slack >= 0 | worst setup +0.99 ns (func, capture) and +0.77 ns (shift) at the slow corner, worst output setup +1.51 ns, worst hold +0.030 ns at the fast corner; all 57 slack items met | r14, sign-off |
| Clock-gating checks at the gates' enable and test pins | slack >= 0 | worst setup +2.03 ns, hold +0.30 ns; test input in shift +2.16 ns setup | r14, `make gate-timing` |
| Setup and hold uncertainty in every mode | 0.3 ns, 0.05 ns | as the limits (sign-off `sdc` check passes) | r14, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 2.92 ns (func), 3.18 ns (shift) | r14, `make check-layout` |
| Clock skew per domain and per shift group | at most 0.6 ns | 0.50 ns (worst domain and worst group) | r14, `make check-layout` |
| SRAM clock pins against their unit's registers | at most 0.2 ns early | 0.094 ns early at most | r14, `make check-layout` |
| Hold buffers | under 8% of cell area | 2.17% (4,298 cells) | r14, `make check-layout` |
| Static IR drop at 1.25 x worst power, fed from the pads | 2% per rail | func average 0.37% (VDD), 0.33% (VSS) at 128.5 mW; worst window 0.44%, 0.39% at 110.7 mW; shift 0.25%, 0.25% | r14, `make check-ir` |
| Static IR drop at the workload's power (sign-off) | 1.6% | passes (`ir` 2 of 2) at 47.5 mW | r14, sign-off |
| Chain lengths | within 10% | 2,120 to 2,328 flops, 8.9% apart; 2 lockup latches | r14, `make check-layout` |
| Hold at the SRAM inputs, fast corner | slack >= 0 at every memory | worst +0.030 ns (lane 3 sample ring, BIST address) | r14, `make memory-hold` |
| Memory BIST on the final netlist | passes on all nine SRAMs | passes; a stuck cell in each memory in turn is reported in its own map bit | r14, `make bist-netlist` |
| Shift simulation, chain flush (0011) | every chain shifts | all 8 chains, every position | r14, `make shift-sim` |
| Four-state check after reset | no control output unknown | none, over 18,432 cycles | r14, `make xcheck` |
| TopMetal2 spacing (5 um beside lines over 5 um wide, over 50 um) | no pair closer | closest such pair 5.00 um | r14, `make check-layout` |
| Reserved corner | no cell, no Metal1 to Metal5 | none | r14, `make check-corner` |
| Symbol time of a lane | at most 1,152 cycles | 1,111 | bench `+test=workload`, r14 sign-off |
| Combiner register to updated phase | at most 10 cycles | 9 | bench `+test=workload`, r14 sign-off |
| Die area (locked outline of 1.1) | at most 8,094,025 um2 | 8,094,025 um2, 2,845 x 2,845 um | r14, sign-off `goals` |
| Utilization at freeze | 52% of the core less the reserved corner | 52.14% after scan insertion | r14, `make check-layout` |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | r14, sign-off, and in CI |
| Mutants | sign-off's bars | met (96.7% and 85%); 4 survivors, each with its reason below | r14, sign-off |
| DRC and LVS | clean | no marker from the kit's main and density rules, LVS passes; no marker from the extra rule decks either, run apart on the release GDS | r14, sign-off; extra decks r12 |

RTL freeze: the RTL of release 1.1 is frozen at commit 1fccc55. Its netlist
after scan insertion fills 52.13% of a core of 2,142.24 x 2,143.26 um less
the reserved corner, in a die of 2,845 um square (runs r10 and r11). Any
later RTL change needs a reason from a report, a review or a failing test.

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
  under 1.0 (run r15). The base of release 1.2 (run r16) has 1,984,170 um2
  with its 21,604 um2 of spare cells, 0.5% over 1.0, and 1,962,566 um2
  without them, 0.6% under. It waits for the release run of 1.2.
* Sign-off's top-layer item counts the signal ports and the bond pads they
  stand on, whose pins are drawn on TopMetal2, as nets above Metal5. This is
  listed as a fault of the check (a `tool:` row). It fails the same way with
  the command's version 1.6d in runs r07, r09, r11, r12, r14 and r15, and
  the project's own `make check-corner` stands in and finds no signal wire
  above Metal5.
* The kit's extra DRC rule decks are left out of the whole sign-off
  (`decks.extra_rules = false`), as a release of over 10,000 cells leaves
  them out too. They ran apart from it through `make drc-extra`'s sign-off
  configuration on the GDS of each release, with no marker (runs r08 and
  r12, 2.7 hours on this machine for 1.1).
* The group clock muxes' selects are held by case analysis in shift-mode
  timing, so the path from the scan-enable retiming flop to them is not
  timed. They sit beside that flop at the clock root (review finding C4).
* The clearing of the PERF maxima at a datapath restart (review finding C3)
  is checked on the registers behind PERF (`make restart-check`), but no run
  reads PERF over SPI right after a restart. The check is bound into the
  RTL's register file, so it runs on the RTL alone and not in sign-off's
  mutant runs, which read the RTL flattened.
* Four mutants survive sign-off's mutant check in run r14 (its bars are
  met). Survivors 5 and 93 (a term of a clock gate's enable in the bearing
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
* The bench's twelve runs take 140 s in sign-off's bench check (run r14),
  over its 40 s note, which slows its mutant and netlist runs.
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
* In functional mode the ends of chains 0 and 1 hold X until cycle 9,324
  after reset in the four-state run of the final netlist; `scan_out`
  has no function outside shift, so the check reports this apart.
* Release 1.2 (at the head, not released): the release run and the kit's
  extra DRC decks on the ECO's GDS (`make eco-drc-extra`) have not run yet
  (run r16).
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
| `make bench` | every testbench run on the RTL |
| `make regression` | the bench at 3 and 5 lanes against the model |
| `make restart-check` | the PERF maxima cleared at a datapath restart, on the RTL and on a copy without the clear, which must fail |
| `make model`, `make cases` | the model's self-test, and the test cases from the model |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
