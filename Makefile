# Conversano-USBL build

include tools/tools.mk

NUM_LANES ?= 4
export NUM_LANES

.PHONY: all synth floorplan place place-report layout-image doc-image check-floorplan \
        check-floorplan-mutations equiv-synth equiv-place bench regression \
        model cases early signoff-function signoff check check-place FORCE

all: synth place layout-image

# Synthesis
RTL_FILES = $(shell sed -e 's/[#].*//' -e 's://.*::' rtl/files.f)
SYNTH_INPUTS = rtl/files.f $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)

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
FLOORPLAN_INPUTS = $(NETLIST) $(wildcard constraints/*.sdc) flow/config.mk flow/floorplan.tcl \
                   flow/tracks.tcl flow/scan_swap.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/place_setup.tcl flow/scan_stitch.tcl flow/place_save.tcl

$(FLOW_WORK)/floorplan.sum: FORCE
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

place-report: $(FLOW_RESULTS)/3_place.def
	$(FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

layout-image: $(FLOW_WORK)/place.png
$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(FLOW_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl

# The README's picture, made from the placed layout
doc-image: $(FLOW_RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(abspath doc/layout.png) IMAGE_PIXELS=640 IMAGE_LEFS="$(FLOW_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl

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

# Simulation
bench:
	scripts/run_bench.sh

regression:
	scripts/run_lanes.sh

# Reference model and its cases
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# Sign-off
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/conversano.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

signoff-function:
	signoff run signoff/conversano.toml --only lock,design,bench,mutants --out build/signoff/function

# The test command of continuous integration
check:
	scripts/check.sh

# Legal cells and memories, and supplies joined, in the placed layout
check-place: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -exit flow/place_checks.tcl
