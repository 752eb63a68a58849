# Tools of the flow

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_OUT = build/synth
NETLIST = $(SYNTH_OUT)/conversano_chip.v

# Simulation and equivalence
SIM ?= poppy
SHIFT_SIM_RUN = tools/shift_sim.sh
EQUIV ?= eqcheck
EQUIV_RUN = tclsh tools/eqcheck.tcl

# Layout: OpenROAD-flow-scripts, with the place-and-route tool standing in for
# the OpenROAD executable. It passes layouts to OpenROAD as DEF only.
FLOW_HOME ?= /opt/orfs/flow
PNR ?= /usr/local/bin/laypnr
FLOW_WORK = $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/conversano/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/conversano/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# Pictures and checks read the layout as DEF, with these views
OPENROAD ?= openroad
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/, \
              sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
            $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
              RM_IHPSG13_1P_512x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
