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

The picture is the routed chip of run r07 (`runs/`, made by `make doc-image`,
with the rails, the memories' Metal5 grid and the fill cells hidden): the pad
ring, the ADC interface and down-converter band on the west, the four lanes
with their tap stores and sample rings, the shared feedback store in the
centre, and the reserved northeast corner. The die is 2,891 um square. The
specification's floorplan section shows the cells of each unit in their own
colour (`doc/units.png`) and the routing density (`doc/routing.png`); the
unit map's legend cannot be read at this picture's size, so the README
keeps the routed picture.

**Status: Release 1.0, commit cdee80a. Not signed off.** The release's
whole sign-off run (run r09: `make signoff` in a fresh clone of cdee80a)
gives SIGNOFF OPEN, not PASS: 29 checks passed and one item is open. That
item, the routing check's top-layer item, is listed in `signoff/pending` as
a fault of the check: it counts the 36 signal ports on their TopMetal2 bond
pads as nets above Metal5, while no wire of the router lies above Metal5
(`make check-corner` stands in). Every target of the hand-off sheet and
every goal of the locked limits, the outline included, is met on the final
routed chip. The kit's extra DRC rule decks are not part of the whole
sign-off; they ran once on the same GDS and found no marker (run r08). The
chip is one flat level, so its sign-off timing is its flat timing.

### Release notes

Release 1.0 contains the frozen RTL (commit 534989e) with its testbench and
reference model, the constraints of the three modes, the layout flow from
synthesis to the GDS with seal ring and fill, the sign-off configuration,
the own checks and simulations, and `make handoff`, which builds the
hand-off set (GDS, netlist with and without supplies, LEF, Liberty at three
corners, SPEF, one SDC for each mode, chain order, pad list, the flush and
BIST results and a manifest of checksums). `doc/integration.rst` describes
each hand-off file and its limits.

* Closed in this release: the outline goal (die area at most 8,357,881 um2,
  met exactly by the 2,891 um die, run r09); the kit's extra DRC rule
  decks, run once through the sign-off command with no marker (run r08);
  the hand-off set
  and its integration notes; the table of hold slack at the memory pins
  (run r08).
* Open: the top-layer item (a fault of the check, above); the items listed
  below.
* Figures: the targets table below, from run r09 unless it names another
  run. Run r09 reproduces every figure of run r07 on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, func, shift and capture, slow and fast corners, 5% OCV | slack >= 0 | worst setup +1.11 ns (func, capture) and +1.51 ns (shift) at the slow corner, `adc_frame` output +0.47 ns, worst hold +0.036 ns at the fast corner; all 57 slack items met | r09, sign-off |
| Setup and hold uncertainty in every mode | 0.3 ns, 0.05 ns | as the limits (sign-off `sdc` check passes) | r09, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 2.50 ns (func), 2.53 ns (shift) | r09, `make check-layout` |
| Clock skew per domain and per shift group | at most 0.6 ns | 0.38 ns (clk), 0.32 ns (worst group) | r09, `make check-layout` |
| SRAM clock pins against their unit's registers | at most 0.2 ns early | 0.14 ns early at most | r09, `make check-layout` |
| Hold buffers | under 8% of cell area | 0.88% (1,489 cells) | r09, `make check-layout` |
| Static IR drop at 1.25 x worst power, fed from the pads | 2% per rail | func 0.64% (VDD), 1.25% (VSS) at 247.6 mW; shift 0.21%, 0.35% | r09, `make check-ir` |
| Static IR drop at the workload's power (sign-off) | 1.6% | 0.45% (VDD), 0.85% (VSS) at 172.6 mW | r09, sign-off |
| Chain lengths | within 10% | 2,119 to 2,327 flops, 8.9% apart | r09, `make check-layout` |
| Hold at the SRAM inputs, fast corner | slack >= 0 at every memory | worst +0.036 ns (lane 0 tap store, BIST address), table in run r08 | r09, `make memory-hold` |
| Memory BIST on the final netlist | passes on all nine SRAMs | passes; a stuck cell in each memory in turn is reported in its own map bit | r09, `make bist-netlist` |
| Shift simulation, chain flush (0011) | every chain shifts | all 8 chains, every position | r09, `make shift-sim` |
| Four-state check after reset | no control output unknown | none, over 18,432 cycles | r09, `make xcheck` |
| TopMetal2 spacing (5 um beside lines over 5 um wide, over 50 um) | no pair closer | closest such pair 5.00 um | r09, `make check-layout` |
| Reserved corner | no cell, no Metal1 to Metal5 | none | r09, `make check-corner` |
| Symbol time of a lane | at most 1,152 cycles | 1,111 | bench `+test=workload`, r09 sign-off |
| Combiner register to updated phase | at most 10 cycles | 9 | bench `+test=workload`, r09 sign-off |
| Die area (locked outline) | at most 8,357,881 um2 | 8,357,881 um2, 2,891 x 2,891 um | r09, sign-off `goals` |
| Utilization at freeze | 52% of the core less the reserved corner | 51.73% after scan insertion | r06, r09 |
| Coverage | 90% of lines and branches | 99.75% of lines, 98.73% of branches | r09, sign-off, and in CI |
| Instances | about 31,000 planned | 86,876 at 4 lanes, 81,621 without buffers and ties (open, see below) | r09, sign-off |
| DRC and LVS | clean | no marker from the kit's main rules and density rules, LVS passes (r09); no marker from the kit's extra rule decks either (863 rules with the main ones, r08) | r09 and r08, sign-off |
| Fill density | the kit's minimums | Activ 37.87%, GatPoly 16.85%, Metal1 to Metal5 38.9 to 51.4%, no local window under 25% | r09, sign-off `drc` |

RTL freeze: the RTL is frozen at commit 534989e. Its netlist after scan
insertion fills 51.73% of a core of 2,184.96 x 2,188.62 um less the reserved
corner, in a die of 2,891 x 2,891 um (run r06). Any later RTL change needs a
reason from a report, a review or a failing test.

Open items:

* The kit's extra DRC rule decks are left out of the whole sign-off
  (`decks.extra_rules = false` in `signoff/conversano.toml`, as a release
  of over 10,000 cells leaves them out too), so the release's verdict does
  not include them. They ran once through the sign-off command on the same
  GDS (`make drc-extra`, run r08) and found no marker, in 3 h 16 min.
* Sign-off's top-layer item counts the signal ports and the bond pads they
  stand on, whose pins are drawn on TopMetal2, as nets above Metal5. This is
  listed as a fault of the check (a `tool:` row), and it fails the same way
  with the command's version 1.6d in runs r07 and r09; the project's own
  `make check-corner` stands in and finds no signal wire above Metal5.
* The chip has 86,876 instances at 4 lanes (81,621 without buffers and
  ties) against the sheet's estimate of about 31,000 (sign-off's size
  check, against 1.5 times its ceiling of 62,000, passes); 3 lanes would
  give about 68,600 but only three carriers and seven SRAMs (run r01
  explains why the lane count stays at 4).
* Two mutants survive the bench in sign-off's mutant check (the bar is
  met, 18 of 20 control mutants caught). A BIST done flop without its reset
  is cleared by the first `clk` edge of any chip reset, and the interface
  asks for 100 ns of reset with `clk` running, so no reset within the
  specification shows it. A bearing capture condition stuck at 1 matters
  only when a cursor sample waits for the bearing unit, which never happens
  with four lanes (a copy of the RTL that logged the bearing unit's jobs
  over five bench runs saw each of 61,355 jobs start the cycle after its
  sample was held).
* Weaknesses the reference model shows: the bearing can lose accuracy when
  a burst is detected on the later dump parity; an idle lane has reached 20
  of 31 sync steps on a neighbour's echo, against a detect level of 22; a
  modulated neighbour 50 kHz away is rejected by only about 11 dB; a fifth
  carrier's 25 kHz reset frequency lies off the decimator's nulls.
* The floorplan's lane channels hold only lanes 1 and 2. Only the west
  band is a placement region, and the placer put lane 0's logic in the
  upper centre column and lane 3's in the centre band, with every lane's
  burst detector in the west memory column (specification, floorplan
  section; `make unit-map`). Timing and routing are met with this
  placement, so the layout was not changed.
* The hand-off SPEF and the Liberty models made from it rest on the kit's
  single nominal extraction model; no RC-worst or RC-best extraction
  exists for them (sign-off scales that model itself). What the Liberty
  models leave out is listed in `doc/integration.rst`.
* In functional mode the ends of chains 0 and 1 hold X for 10,514 cycles
  after reset in the four-state run of the final netlist. `scan_out` has no
  function outside shift, so the check reports this apart.
* A transaction whose chip select falls within two `clk` cycles after
  `rst_n` rises can be decoded from a later edge; the interface forbids that
  window.
* The bench's twelve runs take 80 to 110 s of CPU on this machine, over
  sign-off's 40 s note, which slows its mutant and netlist runs.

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
| `make signoff` | the whole sign-off: the layout to the GDS, the project's own checks and simulations, the hand-off set, the sign-off command and the memory hold table |
| `make handoff` | the hand-off views in `build/handoff/` (`HANDOFF=` moves them): GDS, LEF, functional Liberty of each corner, netlist with and without supplies, SPEF and its extraction note, one self-contained SDC for each mode, chain order, pad list, the chain flush and BIST results, and a manifest of checksums and the commit |
| `make check-layout`, `check-corner`, `check-ir` | the project's own checks of the final layout (each has a `-mutations` target that shows it failing on broken inputs) |
| `make shift-sim`, `xcheck`, `bist-netlist` | the chain flush, the four-state check after reset and the memory BIST on the final netlist (the flush and the BIST run again only when the layout or their bench has changed) |
| `make layout-image`, `make doc-image` | the pictures of the placed and the routed layout |
| `make unit-map`, `make doc-unit-map` | the routed layout's cells by unit and its routing density per 100 um tile (the specification's copies are `doc/units.png` and `doc/routing.png`) |
| `make drc-extra` | the kit's extra DRC rule decks on the final GDS through the sign-off command, on every core (`signoff/extra_drc/`) |
| `make memory-hold` | the worst hold slack at each memory's pin groups at the fast corner, from a sign-off run (`SIGNOFF_RUN=`) |
| `make bench` | every testbench run on the RTL |
| `make regression` | the bench at 3 and 5 lanes against the model |
| `make model`, `make cases` | the model's self-test, and the test cases from the model |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
