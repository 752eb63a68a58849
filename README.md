# Conversano-USBL

Conversano-USBL is the receiver chip of an inverted-USBL navigation system for
AUVs and ROVs. A 4 x 4 hydrophone array hears phase-shift-keyed bursts from up
to four beacons, each on its own carrier; the chip down-converts the sixteen
elements, finds each burst, equalizes it with a multichannel
decision-feedback equalizer, and reports the payload symbols and the beacon's
azimuth and elevation through a FIFO that a host reads over SPI. It is built
in IHP SG13G2 at 115.2 MHz: four equalizer lanes with nine SRAMs, scan and
memory BIST, in a 60-pad ring.

![Placed layout](doc/layout.png)

The picture is the placed layout of run r03 (`runs/`, made by
`make doc-image`): the pad ring, the ADC interface and down-converter band on
the west, the four lanes with their tap stores and sample rings, the shared
feedback store in the centre, and the reserved northeast corner. The die is
2,891 um square.

**Status: not signed off.** The chip is synthesized and placed at full size
at commit 39f6753, with scan inserted, and meets timing at the slow corner
before the clock tree. The clock tree, routing, GDS and the full sign-off run
have not been made yet, so no figure below rests on a routed layout. The
chip is one flat level, so its sign-off timing will be its flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup, slow corner | 8.68 ns (WNS >= 0) | +0.97 ns on clk, +0.40 ns over all groups, placed, before the clock tree | r03 |
| Symbol time of a lane | at most 1,152 cycles | 1,111 | bench `+test=workload` at 39f6753 |
| Combiner register to updated phase | at most 10 cycles | 9 | bench `+test=workload` at 39f6753 |
| Instances | about 31,000 planned | 86,811 at 4 lanes (open, see below) | r03 |
| Utilization at freeze | 52% of the core less the reserved corner | 52.7% after scan (53.6% placed) | r03 |
| Chain lengths | within 10% | 2,111 to 2,327 flops, 9.3% apart | r03 |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not measured (no clock tree yet) | - |
| Hold, hold buffers | met in every mode, under 8% of cell area | not measured | - |
| Static IR drop | 2% per rail at 1.25 x worst power | not measured | - |
| Memory BIST on the final netlist | passes on all nine SRAMs | passes on the RTL in 5,126 cycles (bench `+test=bist`); netlist run not written yet | - |

Open items:

* The chip has 86,811 instances at 4 lanes against the sheet's estimate of
  about 31,000; 3 lanes would give about 68,600 but only three carriers and
  seven SRAMs (run r01 explains why the lane count stays at 4).
* The clock tree, routing, GDS, the full sign-off run and the project's own
  checks on the routed layout (insertion and skew, hold buffers, IR drop, the
  TopMetal2 spacing rule), the scan shift simulation, the four-state check
  after reset and BIST on the final netlist are not done yet. A trial of the
  stock clock-tree step (run r04) gave 4.1 ns of insertion and 1.28 ns of
  skew on clk, so the project's own clock script comes first.
* Mutants that survive the bench, listed by sign-off's mutant check (the bar
  is met): a stuck test-mode select of one reset copy, an inverted enable of
  shift clock 3's gate, an inverted bit of one down-converter accumulator,
  and four in control logic (BIST done never reset, a bearing capture
  condition, a bearing wait count, the memory clear's last flag). Each still
  needs a better test.
* Weaknesses the reference model shows: the bearing can lose accuracy when
  a burst is detected on the later dump parity; an idle lane has reached 20
  of 31 sync steps on a neighbour's echo, against a detect level of 22; a
  modulated neighbour 50 kHz away is rejected by only about 11 dB; a fifth
  carrier's 25 kHz reset frequency lies off the decimator's nulls.
* The bench's eleven runs take about 35 s of CPU on an idle machine, near
  sign-off's 40 s; on a loaded machine they took up to 81 s.

## Using the repository

The design is specified in `doc/` (reStructuredText): the specification with
its floorplan and clocking, the interface (pins, registers, SPI, FIFO words,
resets), the integration notes (pad list, test protocol, BIST, start-up) and
the design review. The reference model and its test cases are in `model/`
and `tests/cases/`, the RTL in `rtl/`, the testbench in `tb/`, the constraints
by mode in `constraints/`, the layout scripts in `flow/`, the sign-off
configuration in `signoff/`, and the run records in `runs/`. Everything that
names a particular synthesis, layout, simulation or equivalence tool is in
`tools/`, whose README gives their versions and the step each one runs.

The project needs the IHP SG13G2 kit, OpenROAD-flow-scripts, OpenROAD,
Verilator, Python 3 with NumPy, the tools named in `tools/README.rst`, and the
installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make check` | the test command: everything that continuous integration runs, ending on a pass and fail count |
| `make synth` | synthesis into `build/synth/`, with cell counts by unit |
| `make place` | floorplan, pad ring, SRAMs, power grid, scan insertion and placement into `build/flow/` |
| `make layout-image`, `make doc-image` | the pictures of the placed layout |
| `make bench` | every testbench run on the RTL |
| `make regression` | the bench at 3 and 5 lanes against the model |
| `make model`, `make cases` | the model's self-test, and the test cases from the model |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
