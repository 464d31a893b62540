export PLATFORM = asap7

FLOW_SCRIPTS := $(REPO)/flow/scripts

# SOURCES
DESIGN_JSON := $(REPO)/designs/$(DESIGN_NAME).json
export VERILOG_FILES ?= $(addprefix $(REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE ?= $(REPO)/flow/constraints/$(DESIGN_NAME).sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib

# SYNTHESIS
# DONT_USE_CELLS is given on make's command line (mk/flow.mk), because the
# platform's config.mk overwrites any value set here.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/synth_vt.tcl


# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is sized in PRE_FLOORPLAN_TCL from the synthesized area, the
# utilization target and the partition height planned at the top.
export PARTITION_HEIGHT = 290
export PARTITION_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export PARTITION_PIN_LAYER = M5

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/partition_post_cts.tcl

# The SRAM clock pins lead the registers that drive them by 20 to 35 ps at
# the fast corner (specification, clocks and scan). Their buffers stand
# 0.5 um outside the rows' halo (MACRO_ROWS_HALO_X).
export SRAM_CLOCK_LEAD = 27.5
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export SRAM_CLOCK_OFFSET = 3.74

# Port registers within 20 ps of the mean register arrival at both corners,
# against sign-off's 41.65 ps; moved registers stay within 40 um of a leaf
# of 30 sinks at most.
export PORT_CLOCK_SPREAD = 20
export CLOCK_LEAF_REACH = 40
export CLOCK_LEAF_SINKS = 30
export REPAIR_SDC = $(SDC_FILE)
# On the extracted routing, before the route repair, port registers more
# than 30 ps off the mean move again.
export PORT_CLOCK_SPREAD_ROUTED = 30
# A port register still that far before the mean takes up to three of these
# ahead of its clock pin (flow/scripts/port_clock_leaves.tcl).
export PORT_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# ROUTING
# The detailed router changes its rip-up strategy from the fourth round on,
# and only then clears the logic columns: a group left 8,820 violations
# after three rounds and 1 after fifteen (run S1).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_slew_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20

# TIMING REPAIR ON THE ROUTED WIRES
# The last setup and hold misses are repaired on the extracted routing, and
# only the nets that change are routed again, before fill. Eight rounds
# are enough for the changed nets (the root's went 548 to 1 in six, run
# R3), and they bound the time where the first routing has not converged.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/pre_fill.tcl
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/route_fix.tcl
export ROUTE_REPAIR_SETUP_MARGIN = 5
export ROUTE_REPAIR_HOLD_MARGIN = 10
export ROUTE_REPAIR_END_ITERATION = 7
# The route fix's router runs up to 16 rounds. Release run S6's root went
# 1,746 to 26 in eight, still halving each round, and routing the 26
# violations' nets again from new guides then gave 517 and 81 after six.
export ROUTE_FIX_END_ITERATION = 15
