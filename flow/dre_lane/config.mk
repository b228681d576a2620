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
# Lane run 2 dropped 1.00% at its banks and 0.53% in the rows between them once the banks had
# straps of their own; with M5 straps at 2.7 um and the banks' own at 1.08 um, the same routed
# database read 0.41% (signoff's drop analysis on a copy with the new grid, runs/lane_run3.rst).
export PDN_M5_PITCH = 2.7
export PDN_MACRO_M5_PITCH = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The banks' read data is captured up to 140 ps earlier in the tree than their write data is
# launched, and a bank buffer hung on a far tree net saw up to 230 ps of input slew (lane run 1,
# runs/lane_run2.rst). The lead counts from the earliest capturing register when that comes
# first, and each bank buffer is fed by a BUFx24 at the driver of its tree net.
export BANK_CLOCK_FEED = BUFx24_ASAP7_75t_L
# A repeater of the feed's type every 50 um of the feed's path; and a lead of 60 ps, since routed
# banks arrived about 40 ps later than the tree stage planned and write setup had 150 ps or more
# to spare (lane run 2, runs/lane_run2.rst).
export BANK_CLOCK_FEED_STEP = 50
export BANK_CLOCK_LEAD = 60
# Leaf buffers with a register beyond 50 um move to their registers; groups beyond 50 um get a
# copy of the buffer (clock_util::split_leaves).
export CLOCK_LEAF_REACH = 50
export CLOCK_LEAF_DIAMETER = 50
# A moved or copied leaf buffer more than 50 um from the driver of its input net is fed through
# repeaters of its own type, one each 50 um.
export CLOCK_LEAF_FEED_STEP = 50

# ECO ROUND
# With wires: split leaves, hold and slew buffers, each routed in a session of its own
# (flow/scripts/eco_route.tcl). The 405 routing violations of the first try came from a database
# that still held the wires of a routing run stopped in the round's own session
# (runs/eco_round2.rst). Hold swaps may take a cell down to 20 ps of setup slack.
export ECO_HOLD_GUARD = 20
# drain_valid's register was clocked 52.9 ps after the mean of the port registers, against 52.0
# (lane run 3, port skew at SS), and is clocked from its leaf buffer's input net.
export ECO_EARLY_REGISTERS = drain_valid$$_SDFF_PP0_

# ROUTING
export MAX_ROUTING_LAYER = M6
