export DESIGN_NAME = dre_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export RTL_FILES = dre_pkg.sv dre_clock_gate.sv dre_ram_64x64.sv dre_lane_fifo.sv dre_lane_parser.sv \
  dre_lane_rotate.sv dre_lane_crc.sv dre_lane_copy.sv dre_lane_buffer.sv dre_lane_drain.sv dre_lane.sv

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# FLOORPLAN
export DIE_AREA = 0 0 206.928 120.96
export CORE_AREA = 1.08 1.08 205.848 119.88
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The banks' read data is captured up to 140 ps earlier in the tree than their write data is
# launched, and a bank buffer hung on a far tree net saw up to 230 ps of input slew (lane run 1,
# runs/lane_run2.rst). The lead counts from the earliest capturing register when that comes
# first, and each bank buffer is fed by a BUFx24 at the driver of its tree net.
export BANK_CLOCK_FEED = BUFx24_ASAP7_75t_L
# Leaf buffers with a register beyond 50 um move to their registers; groups beyond 50 um get a
# copy of the buffer (clock_util::split_leaves).
export CLOCK_LEAF_REACH = 50
export CLOCK_LEAF_DIAMETER = 50

# ROUTING
export MAX_ROUTING_LAYER = M6
