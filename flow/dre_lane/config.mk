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

# ROUTING
export MAX_ROUTING_LAYER = M6
