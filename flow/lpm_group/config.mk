REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lpm_group
export MACRO_MASTER = fakeram7_64x256

include $(REPO)/flow/common.mk

# FLOORPLAN
# Two columns of five macros, pins facing the logic column between them.
export PARTITION_UTILIZATION = 52
# The outline frozen at the RTL freeze (specification, RTL freeze)
export PARTITION_WIDTH = 129.438
export MACRO_COLUMNS = MY 5 R0 5
export PDN_M5_PITCH = 5.4

# PINS, SOUTH EDGE, WEST TO EAST
export PINS_WEST_PIPES = fwd_valid fwd_bucket fwd_bank fwd_row fwd_suffix fwd_tag \
  fwd_best_valid fwd_best_length fwd_best_nexthop
export PINS_WEST = fwd_reserved
export PINS_MIDDLE = scan_in scan_en test_mode rst_n clk upd_valid upd_write upd_first \
  upd_last upd_bank upd_row upd_word upd_data upd_clear scan_out
export PINS_EAST_PIPES = res_valid res_tag res_hit res_nexthop res_length
export PINS_EAST = rdb_valid rdb_data

# ECO SPARES, ROOM AND KEPT NETS
# The entry match region of run S1's group, the registers of the entry stage
# and the gates on both sides of them (run E2). The rebuilt disable bits stay
# in the netlist for the ECO (Design review, R4).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/group_global_place.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/group_floorplan.tcl
export ECO_KEPT_NETS = entry_disable_rebuilt*
export ECO_KEPT_NET_COUNT = 12
export ECO_SPARE_REGION = 58 12 79 85
export ECO_SPARE_GROUPS = 22
export ECO_ROOM_STRIPS = 3
export ECO_ROOM_STRIP_WIDTH = 0.432

# CLOCK TREE
# Leaf buffers more than 40 um from their branch driver get a driver of
# their own at their centre (flow/scripts/clock_branch_split.tcl). In S6
# two branches reached leaves 75 and 88 um away, 164.6 ps of slew routed.
export CLOCK_BRANCH_REACH = 40

# ROUTE REPAIR
# On the routed wires a leaf takes at most two port registers: S6's route
# repair put five on leaf 13, whose far sinks then missed slew and skew.
export PORT_CLOCK_ROUTED_TAKES = 2
# Clock leaves over 45 ps at SS on the extracted wires are split in two
# (flow/scripts/clock_leaf_split.tcl). In run C5's global route the far
# sink of leaf 13 took 50.7 ps at SS, and S6's routed slews were up to
# twice their estimates, against sign-off's 60 ps at TT.
export ROUTE_CLOCK_LEAF_SLEW = 45

# ROUTE TOUCH-UP
# Port registers more than PORT_CLOCK_SPREAD_ROUTED ps off the mean on the
# final routing's extraction move to a leaf nearer the mean, and both
# leaves are routed again (flow/scripts/route_touchup.tcl). S6's route
# repair split leaf 13 without timing it again, and sign-off found
# g_copy[8].u_command/q[1] 47.5 ps after the mean at SS.
export TOUCHUP_PORT_CLOCK = 1
# SRAM feed buffers go to SLVT on the final routing's extraction until each
# macro's earliest driving register is clocked TOUCHUP_SRAM_LEAD_FLOOR ps
# after it at the fast corner (flow/scripts/sram_clock_feed_vt.tcl). S7's
# group finished with g_macro[9]'s earliest driving register 7.8 ps before
# the macro's clock; on a copy of its final database the four feed buffers
# of g_macro[9] in SLVT gave +2.8 ps (run L2).
export TOUCHUP_SRAM_LEAD = 1
export TOUCHUP_SRAM_LEAD_FLOOR = 2
