# Conversano-USBL build

include tools/tools.mk

NUM_LANES ?= 4
export NUM_LANES

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route finish gds handoff place-report layout-image doc-image unit-map \
        doc-unit-map check-floorplan \
        check-floorplan-mutations shift-sim shift-sim-place shift-sim-mutations xcheck xcheck-rtl bist-rtl bist-rtl-mutations \
        bist-netlist check-layout check-layout-mutations check-corner check-corner-mutations check-ir \
        check-ir-mutations equiv-synth equiv-place bench regression shift-assert restart-check cross-walk-check \
        model cases early drc-extra memory-hold gate-timing signoff-function signoff check check-place \
        FORCE

all: synth place layout-image

# Synthesis
RTL_FILES = $(shell sed -e 's/[#].*//' -e 's://.*::' rtl/files.f)
# Constraints that synthesis (functional mode) and the layout flow read
SYNTH_SDC = $(addprefix constraints/, func.sdc clocks.sdc pads.sdc adc.sdc spi.sdc \
              scan_out_functional.sdc static.sdc margins.sdc)
FLOW_SDC = $(addprefix constraints/, flow.sdc clocks.sdc shift_clocks.sdc pads.sdc adc.sdc spi.sdc \
             scan.sdc static.sdc margins.sdc)
SYNTH_INPUTS = rtl/files.f $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT)

$(SYNTH_OUT)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(SYNTH_INPUTS) > $@.new; echo "NUM_LANES $(NUM_LANES)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

synth: $(NETLIST)
$(NETLIST): $(SYNTH_OUT)/inputs.sum
	SYNTH_OUT=$(SYNTH_OUT) $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_OUT)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@cat $(SYNTH_OUT)/cells_by_unit.txt

# Layout through placement. Each stage is redone when the content of its
# inputs changes, not their dates.
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl \
                   flow/tracks.tcl flow/scan_swap.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl \
                   flow/pad_bridges.tcl
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/place_setup.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_save.tcl \
               flow/reset_tree.tcl

$(FLOW_WORK)/floorplan.sum: $(NETLIST) FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOORPLAN_INPUTS) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(FLOW_WORK)/place.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(PLACE_INPUTS) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

floorplan: $(FLOW_RESULTS)/2_floorplan.def
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_WORK)/floorplan.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

place: $(FLOW_RESULTS)/3_place.def
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_WORK)/place.sum
	$(FLOW) do-place

# Clock trees, routing and the GDS
CTS_INPUTS = $(PLACE_INPUTS) flow/clock_tree.tcl
ROUTE_INPUTS = $(CTS_INPUTS) flow/fastroute.tcl

$(FLOW_WORK)/cts.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(CTS_INPUTS) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(FLOW_WORK)/route.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(ROUTE_INPUTS) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/cts.sum
	$(FLOW) do-cts

route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/route.sum
	$(FLOW) do-route

finish: $(FLOW_RESULTS)/6_final.def
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(FLOW) do-finish

# The flow's merged GDS gets the kit's seal ring and fill
GDS_INPUTS = flow/gds_finish.sh flow/fill.py

$(FLOW_WORK)/gds.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(GDS_INPUTS) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

gds: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/gds.sum
	$(FLOW) do-gds
	flow/gds_finish.sh $(FLOW_RESULTS)/6_1_merged.gds $< $@

place-report: $(FLOW_RESULTS)/3_place.def
	$(FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

layout-image: $(FLOW_WORK)/place.png
$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(FLOW_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl

# The README's picture, made from the routed layout
doc-image: $(FLOW_RESULTS)/6_final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(abspath doc/layout.png) IMAGE_PIXELS=560 IMAGE_ROUTED=1 IMAGE_LEFS="$(FLOW_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl

# Cells by unit and routing density of the routed layout. The final DEF is
# deliberately no prerequisite, so that these never start the flow: the
# script fails if the DEF is missing.
UNIT_MAP = $(or $(PYTHON_EXE),python3) scripts/unit_map.py --def $(FLOW_RESULTS)/6_final.def --lef $(FLOW_LEFS)
unit-map:
	$(UNIT_MAP) --units-png build/unit_map/units.png --routing-png build/unit_map/routing.png \
	  --summary build/unit_map/summary.txt

# The specification's copies
doc-unit-map:
	$(UNIT_MAP) --units-png doc/units.png --routing-png doc/routing.png --width 1000

check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk --lef $(FLOW_LEFS) \
	  --pending signoff/pending

check-floorplan-mutations: $(FLOW_RESULTS)/3_place.def
	python3 tests/check_floorplan_mutations.py --results $(FLOW_RESULTS) --config flow/config.mk \
	  --work $(FLOW_WORK)/mutations --lef $(FLOW_LEFS)

# Equivalence of the synthesized and the placed netlists with the RTL
equiv-synth: $(NETLIST)
	EQUIV_OUT=build/equiv/synth $(EQUIV_RUN) $(NETLIST) $(SYNTH_OUT)/stages

equiv-place: $(FLOW_RESULTS)/3_place.def
	EQUIV_OUT=build/equiv/place $(EQUIV_RUN) $(FLOW_RESULTS)/3_place.v $(SYNTH_OUT)/stages

# Gate-level simulations of the final netlist: the chain flush through every
# chain, the four-state check after reset and the memory BIST. The flush and
# the BIST write their results as files, so that the hand-off takes them
# without running them again.
SHIFT_SIM_OUT ?= build/shift_sim
GATE_SIM_OUT ?= build/gatesim
SHIFT_RESULTS = $(SHIFT_SIM_OUT)/shift_results.txt
BIST_RESULTS = $(GATE_SIM_OUT)/bist_netlist.md
GATE_SIM_BENCH = tb/adc_source.sv tb/spi_host.sv tb/bench_hooks.sv tb/gate_tb.sv tb/bondpad_70x70.sv

shift-sim: $(SHIFT_RESULTS)
$(SHIFT_RESULTS): $(FLOW_RESULTS)/6_final.def scripts/shift_sim.py tb/shift_tb.sv tb/bondpad_70x70.sv \
                  $(SHIFT_SIM_RUN)
	SIM=$(SIM) python3 scripts/shift_sim.py --results $(FLOW_RESULTS) --simulator $(SHIFT_SIM_RUN) \
	  --out $(SHIFT_SIM_OUT)

shift-sim-place: $(FLOW_RESULTS)/3_place.def
	SIM=$(SIM) python3 scripts/shift_sim.py --results $(FLOW_RESULTS) --netlist $(FLOW_RESULTS)/3_place.v \
	  --simulator $(SHIFT_SIM_RUN) --out build/shift_sim/place

shift-sim-mutations: $(FLOW_RESULTS)/6_final.def
	SIM=$(SIM) python3 tests/check_shift_mutations.py --results $(FLOW_RESULTS) --simulator $(SHIFT_SIM_RUN) \
	  --work build/shift_sim/mutations

xcheck: $(FLOW_RESULTS)/6_final.def
	python3 scripts/gate_sim.py xcheck --netlist $(FLOW_RESULTS)/6_final.v --out $(GATE_SIM_OUT)

xcheck-rtl:
	python3 scripts/gate_sim.py xcheck --rtl rtl/files.f

# The memory BIST on the RTL, clean and with one stuck cell in each memory, and on
# broken copies of the RTL that it must fail
bist-rtl:
	python3 scripts/gate_sim.py bist --rtl rtl/files.f --out build/gatesim_rtl

bist-rtl-mutations:
	python3 tests/check_bist_mutations.py --work build/bist_mutations

bist-netlist: $(BIST_RESULTS)
$(BIST_RESULTS): $(FLOW_RESULTS)/6_final.def scripts/gate_sim.py tools/gate_sim.sh $(GATE_SIM_BENCH)
	python3 scripts/gate_sim.py bist --netlist $(FLOW_RESULTS)/6_final.v --out $(GATE_SIM_OUT)

# Hand-off views of the final layout, with the manifest of their checksums
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_RESULTS = $(FLOW_RESULTS)
HANDOFF_LOGS = $(FLOW_LOGS)
HANDOFF_SHIFT = $(SHIFT_RESULTS)
HANDOFF_BIST = $(BIST_RESULTS)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_LAYOUT_VIEWS = $(HANDOFF_CORNERS:%=conversano_chip_%.lib) conversano_chip.lef conversano_chip.v \
                       conversano_chip_pg.v
HANDOFF_FILES = conversano_chip.gds $(HANDOFF_LAYOUT_VIEWS) conversano_chip.spef conversano_chip_spef.txt \
                $(HANDOFF_MODES:%=%.sdc) scan_chains.csv pads.csv shift_results.txt bist_netlist.md

handoff: $(addprefix $(HANDOFF)/, $(HANDOFF_FILES))
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) $(HANDOFF_FILES)

$(HANDOFF)/conversano_chip.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# One session of the layout tool for each corner: with several corners loaded,
# the fast corner's model took the slow delays. The slow session also writes
# the LEF and both netlists.
$(addprefix $(HANDOFF)/, $(HANDOFF_LAYOUT_VIEWS)) &: $(HANDOFF_RESULTS)/6_final.def flow/handoff.tcl $(SYNTH_SDC)
	@mkdir -p $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(abspath $(HANDOFF)) HANDOFF_CORNER=$$corner \
	    $(FLOW) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done

$(HANDOFF)/conversano_chip.spef: $(HANDOFF_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

$(HANDOFF)/conversano_chip_spef.txt: $(HANDOFF_RESULTS)/6_final.def scripts/spef_note.py flow/config.mk
	@mkdir -p $(@D)
	python3 scripts/spef_note.py --spef $(HANDOFF_RESULTS)/6_final.spef --log $(HANDOFF_LOGS)/6_report.log \
	  --step-script $(FLOW_HOME)/scripts/final_report.tcl --corners $(HANDOFF_CORNERS) --out $@ \
	  --rules "$$($(FLOW) print-RCX_RULES | sed -n 's/^RCX_RULES: //p')"

# Each mode's constraints as one file, read back with the hand-off netlist
$(HANDOFF_MODES:%=$(HANDOFF)/%.sdc) &: $(wildcard constraints/*.sdc) scripts/flatten_sdc.py flow/sdc_read.tcl \
                                       $(HANDOFF)/conversano_chip.v
	python3 scripts/flatten_sdc.py $(HANDOFF_MODES) --out $(HANDOFF) --work $(HANDOFF_WORK) \
	  --netlist $(HANDOFF)/conversano_chip.v --lef $(FLOW_LEFS) --openroad $(OPENROAD)

$(HANDOFF)/scan_chains.csv $(HANDOFF)/pads.csv &: $(HANDOFF_RESULTS)/6_final.def scripts/layout_tables.py \
                                                  constraints/shift_clocks.sdc
	@mkdir -p $(HANDOFF)
	python3 scripts/layout_tables.py --def $(HANDOFF_RESULTS)/6_final.def --chains $(HANDOFF_RESULTS)/scan_chains.txt \
	  --clocks constraints/shift_clocks.sdc --lef $(FLOW_LEFS) --out $(HANDOFF)

$(HANDOFF)/shift_results.txt: $(HANDOFF_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bist_netlist.md: $(HANDOFF_BIST)
	@mkdir -p $(@D)
	cp $< $@

# Simulation
bench:
	scripts/run_bench.sh

regression:
	scripts/run_lanes.sh

# The ADC interface's assertions in test mode: the chip's test_mode run with the ADC lines
# changing while it shifts, and the interface alone through shift, capture and a reset with
# clk stopped, in the testbench's simulator and in four states
SHIFT_ASSERT_OUT = build/shift_assert
SHIFT_ASSERT_FILES = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, \
                       sg13g2_udp.v sg13g2_stdcell.v) \
                     rtl/conversano_pkg.sv rtl/clock_gate.sv rtl/adc_if.sv tests/bench/adc_if_tb.sv
SHIFT_ASSERT_LOG = $(SHIFT_ASSERT_OUT)/four_state/run.log

shift-assert:
	@mkdir -p $(SHIFT_ASSERT_OUT)/four_state
	printf '%s\n' $(abspath $(SHIFT_ASSERT_FILES)) > $(SHIFT_ASSERT_OUT)/four_state/files.f
	@status=0; \
	scripts/run_bench.sh -b $(SHIFT_ASSERT_OUT)/chip -e tests/bench/shift_lines.sv test_mode || status=1; \
	scripts/run_bench.sh -b $(SHIFT_ASSERT_OUT)/adc_if -t adc_if_tb -e tests/bench/adc_if_tb.sv adc_if || status=1; \
	echo "running adc_if_tb in four states"; \
	if tools/gate_sim.sh $(SHIFT_ASSERT_OUT)/four_state/files.f adc_if_tb +seed=1 > $(SHIFT_ASSERT_LOG) 2>&1 && \
	   grep -q '^BENCH PASS$$' $(SHIFT_ASSERT_LOG); then \
	  echo "adc_if_tb in four states PASS"; \
	else \
	  echo "adc_if_tb in four states FAIL, see $(SHIFT_ASSERT_LOG)"; tail -5 $(SHIFT_ASSERT_LOG); status=1; \
	fi; \
	exit $$status

# The PERF maxima cleared at a datapath restart, on the RTL and on a copy without the clear
restart-check:
	tests/check_restart.sh build/restart_check

# The cross section's walk ended before each service, at three, four and five
# lanes, and on a copy of the RTL whose walk never ends, which must fail
cross-walk-check:
	tests/check_cross_walk.sh build/cross_walk

# Share of rising clk edges at which each functional clock gate is enabled, over the
# workload run of the RTL
GATE_DUTY_RTL ?= rtl/files.f
GATE_DUTY_OUT ?= build/gate_duty
GATE_DUTY_LOG = $(GATE_DUTY_OUT)/run.test=workload,gate_duty.log
GATE_DUTY_ROW = printf "%-72s %10s %10s %8s\n"

.PHONY: gate-duty
gate-duty:
	@mkdir -p $(GATE_DUTY_OUT)
	{ cat $(GATE_DUTY_RTL); echo tb/bound_checks.sv; } > $(GATE_DUTY_OUT)/files.f
	scripts/run_bench.sh -f $(GATE_DUTY_OUT)/files.f -b $(GATE_DUTY_OUT) "+test=workload +gate_duty"
	{ $(GATE_DUTY_ROW) gate high edges percent; \
	  grep "^GATE_DUTY " $(GATE_DUTY_LOG) | sort | while read -r tag gate high edges percent; do \
	    $(GATE_DUTY_ROW) $$gate $$high $$edges $$percent; done; } > $(GATE_DUTY_OUT)/gate_duty.txt
	@echo "$$(grep -c "^GATE_DUTY " $(GATE_DUTY_LOG)) functional clock gates in $(GATE_DUTY_OUT)/gate_duty.txt"

# Reference model and its cases
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py
	python3 tb/make_cases.py
	python3 tb/make_lane_cases.py

# Sign-off
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/conversano.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# The whole sign-off: the layout to the GDS, the project's own checks and
# simulations of it, the sign-off command and the hand-off views. Every step
# runs; the target fails if any of them failed.
OWN_CHECKS = check-layout check-corner check-ir shift-sim xcheck bist-netlist
signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	signoff run signoff/conversano.toml --out build/signoff/conversano || status=1; \
	$(MAKE) --no-print-directory memory-hold || status=1; \
	$(MAKE) --no-print-directory gate-timing || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Worst hold slack at each memory's pin groups, at the fast corner of a
# sign-off run
SIGNOFF_RUN ?= build/signoff/conversano
memory-hold:
	python3 scripts/memory_hold.py --run $(SIGNOFF_RUN) --out build/memory_hold.rst

# Worst setup and hold slack at the clock gates' enable and test pins, by
# mode and corner, from a sign-off run
gate-timing:
	python3 scripts/gate_timing.py --run $(SIGNOFF_RUN) --out build/gate_timing.rst

# The kit's extra DRC rule decks on the final GDS, on every core. A release
# leaves them out, so they run once, apart from the whole sign-off.
DRC_CORES ?= $(shell nproc)
drc-extra: $(FLOW_RESULTS)/6_final.gds
	signoff run signoff/extra_drc/conversano.toml --only drc -j $(DRC_CORES) --out build/signoff/extra_drc -v

signoff-function:
	signoff run signoff/conversano.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# The test command of continuous integration
check:
	scripts/check.sh

# The project's own checks of the final layout: utilization, clock insertion
# and skew, chains, hold buffers, TopMetal2 spacing and clock-path slew
check-layout: $(FLOW_RESULTS)/6_final.def
	python3 scripts/check_layout.py --results $(FLOW_RESULTS) --lef $(FLOW_LEFS) --openroad $(OPENROAD) \
	  --work $(FLOW_WORK)/layout_check --pending signoff/pending

check-layout-mutations: $(FLOW_RESULTS)/6_final.def
	python3 tests/check_layout_mutations.py --results $(FLOW_RESULTS) --lef $(FLOW_LEFS) --openroad $(OPENROAD) \
	  --work $(FLOW_WORK)/layout_check_mutations

# No cell and no Metal1 to Metal5 shape in the reserved corner of the final
# layout, and no signal wire above Metal5
check-corner: $(FLOW_RESULTS)/6_final.def
	python3 scripts/check_corner.py --def $< --lef $(FLOW_LEFS)

check-corner-mutations: $(FLOW_RESULTS)/6_final.def
	python3 tests/check_corner_mutations.py --def $< --lef $(FLOW_LEFS) --work $(FLOW_WORK)/corner_mutations

# Static IR drop of both core rails at 1.25 times each mode's worst power,
# fed from the supply pads
check-ir: $(FLOW_RESULTS)/6_final.def
	python3 scripts/check_ir.py --results $(FLOW_RESULTS) --lef $(FLOW_LEFS) --work build/ir --pending signoff/pending

check-ir-mutations: $(FLOW_RESULTS)/6_final.def
	python3 tests/check_ir_mutations.py --results $(FLOW_RESULTS) --lef $(FLOW_LEFS) --work build/ir_mutations

# Legal cells and memories, and supplies joined, in the placed layout
check-place: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -exit flow/place_checks.tcl
