# Conversano-USBL layout configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = conversano_chip
export DESIGN_NICKNAME = conversano
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/conversano_chip.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# The flow copies the SDC into its results, and the copy sources its parts
# from here.
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The platform adds the pad cells' LEF, GDS and Liberty views itself once
# FOOTPRINT_TCL is set, so only the memories are listed here.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Cells
# Bar the pads from repair, which would else take input pads as buffers. The
# platform adds its own list.
export DONT_USE_CELLS = sg13g2_IOPad*

# Run
export NUM_CORES = 4
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Floorplan
# The same script sizes the die before the floorplan is made, then places the
# pads, the memories and the blockages into it.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
# The spare cells keep out of the memories' halo too. The flow drops
# MACRO_PLACE_HALO after the floorplan, so placement reads MEMORY_HALO.
export MEMORY_HALO = 40
export MACRO_PLACE_HALO = $(MEMORY_HALO) $(MEMORY_HALO)
export DONT_BUFFER_PORTS = 1

# Scan flops replace plain flops before the grid exists, because a swap after
# the grid has crashed the flow on this kit.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Rows stop a halo short of every memory and leave the reserved corner.
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
# Signals may use Metal1 to Metal5. Metal1 holds the rails and the cell pins,
# which the router reaches from Metal2, so routing starts there.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Cells fill about half of the free rows, so a local density of 0.6 leaves
# room for the tree and repair without spreading the lanes apart.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Memory read registers are held at their pins through placement, and the
# down-converter is kept in the west band.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl

# Chains are stitched by location once the cells have places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_save.tcl

# The datapath resets get buffer trees in place of the repair's chains.
export POST_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl

# Clock trees
# The flow's tree step builds nothing here: it copies the design's clock
# inverters beside their registers and stops. The project's own script then
# builds every tree and repairs timing, so that the copying never reaches
# the inverters of the trees.
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Timing repair
# The memories ask 0.85 to 0.96 ns of hold on every input at the slow corner
# and 0.34 ns at the fast one. With a margin of 0.1 ns one memory address pin
# still missed hold by 0.3 ps at sign-off's fast corner, so the margin is
# 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# Global routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Fill cells only: the kit's decap cells break rule M1.b beside the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
