export DESIGN_NAME = dre_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export RTL_FILES = dre_pkg.sv dre_clock_gate.sv dre_sync.sv dre_reset_sync.sv dre_ram_64x64.sv dre_ram_128x64.sv \
  dre_lane_fifo.sv dre_lane_parser.sv dre_lane_rotate.sv dre_lane_crc.sv dre_lane_copy.sv dre_lane_buffer.sv \
  dre_lane_drain.sv dre_lane.sv dre_record_input.sv dre_record_walker.sv dre_record_align.sv dre_record_context.sv \
  dre_record_release.sv dre_record.sv dre_top_clock_enable.sv dre_top_dispatcher.sv dre_top_drain_chain.sv \
  dre_top_drain_control.sv dre_top_register_file.sv dre_top_register_port.sv dre_top.sv
export SYNTH_BLACKBOXES = dre_lane dre_record

# PARTITIONS
PARTITION = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/base/$(1)
export MACRO_LEFS = $(call PARTITION,dre_lane).lef $(call PARTITION,dre_record).lef
export MACRO_LIBS = $(call PARTITION,dre_lane)_slow.lib $(call PARTITION,dre_record)_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION,dre_lane)_slow.lib $(call PARTITION,dre_record)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION,dre_lane)_fast.lib $(call PARTITION,dre_record)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call PARTITION,dre_lane)_typical.lib $(call PARTITION,dre_record)_typical.lib
# Synthesis keeps the partitions as black boxes, so it needs none of their views. It elaborates
# their RTL down to the memories first, so it reads the memories' views instead.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/dre_lane/results/asap7/dre_lane/base/6_final.gds \
  $(PROJECT_DIR)/build/flow/dre_record/results/asap7/dre_record/base/6_final.gds

# FLOORPLAN
# Lanes of 206.928 x 120.96 um in two columns around the 64.8 um corridor, the record strip of
# 73.872 um on the east, 6.48 um channels and 4.32 um margins.
export DIE_AREA = 0 0 509.328 315.36
# The core ends at the partitions and their halos on three sides, so those margins hold only
# pins and wires. On the east it runs on to 1.08 um from the edge, so that the MAC ports' buffers
# stand in rows beside the record strip rather than across it.
export CORE_AREA = 3.24 3.24 508.248 312.12
export TOP_MARGIN = 4.32
export TOP_CHANNEL = 6.48
export CORRIDOR_HEIGHT = 64.8
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
# M8 straps over the partitions and into the rows east of the record strip, drawn after pdngen.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_top_m8.tcl
export SCAN_CHAINS = 10:core_clk 11:reg_clk
# The last stage of a synchronizer is named after its output and may join a chain.
export SCAN_EXCLUDE = *sync.stage*

# PLACEMENT
export PLACE_DENSITY = 0.50
# The top's routing demand is led by the wires into the record's west pins, which inflating the
# cells around them cannot relieve. Routability-driven placement reverted to an earlier iteration
# in top run 10, converged with 25% more wire in top run 12 (831 against 662 mm of half-perimeter)
# and diverged in top run 13 (GPL-0305). Placement is timing-driven only; global routing judges
# the congestion.
export GPL_ROUTABILITY_DRIVEN = 0
# After global placement, the MAC port buffers go back beside their ports (the script's header).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_top_ports.tcl
# The reset synchronizer's region (flow/scripts/macros_dre_top.tcl) serves global placement only.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/region_release.tcl
# Routed, the reset synchronizer's last stage met core_rst's register 6.5 ps short of hold at FF
# (top run 16), past the 10 ps margin of the repair at global routing.
export HOLD_SLACK_MARGIN = 20

# CLOCK TREE
# The tree builder put a dummy load (CKINVDCx20) into the 3.24 um of rows east of the record
# strip, where legalization found no room for it (DPL-0036, top run 9). The top's tree is built
# without dummy loads.
export CTS_ARGS += -dont_use_dummy_load

# Leaf buffers with a register over 70 um away are moved to their registers, and groups over
# 70 um apart get a copy of the buffer each (clock_util::split_leaves): in top run 15 such leaves
# gave 100 register clock pins over the 60 ps slew limit at TT. At 70 um, top run 17 still had a
# dispatcher leaf of 30 registers over 112 um (clock-pin slew 124.7 ps at TT), and its copies hung
# on their input net's far end: one 120 um away saw 200 ps of input slew and clocked dma_tready's
# register 83 ps after the mean of the port registers. Leaves split at 50 um, by distance from the
# buffer or by their span, and buffers far from their input net's driver get repeaters each 50 um.
export CLOCK_LEAF_REACH = 50
export CLOCK_LEAF_DIAMETER = 50
export CLOCK_LEAF_FEED_STEP = 50

# ROUTING
export MAX_ROUTING_LAYER = M7
# No horizontal wire along the margins under and over the partitions, where no buffer can stand,
# save at the pins (flow/scripts/grt_prepare.tcl).
# The record's south margin stays open: it carries the replay time's pins, and with it closed
# global routing overflowed into the record's area.
export TOP_MARGIN_ADJUSTMENT = 1.0
export TOP_MARGIN_MASTERS = dre_lane

# The record's west pins stand within the corridor's span, so that the top's wires into the record
# run straight along the corridor. With its context pins above the corridor, facing the 6.48 um
# channel beside lane 1, global routing ended with about 2,800 edges of overflow there.

# ECO ROUNDS
# Top run 19's second round read setup +5.3 ps on its own extraction, and sign-off -0.5 ps at SS
# (u_lane2/drain_valid to u_drain_chain.west_data[284], build/signoff/dre_top_r19): the second
# round swaps to 15 ps.
export ECO_SETUP_MARGIN_5_5_eco2 = 15
# The third round, threshold swaps alone on the finished wires (Makefile, ECO_THIRD_ROUND), swaps
# to 15 ps as well.
export ECO_SETUP_MARGIN_5_6_eco3 = 15
