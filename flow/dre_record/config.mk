export DESIGN_NAME = dre_record
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export RTL_FILES = dre_pkg.sv dre_clock_gate.sv dre_ram_64x64.sv dre_ram_128x64.sv dre_record_input.sv \
  dre_record_walker.sv dre_record_align.sv dre_record_context.sv dre_record_release.sv dre_record.sv

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# FLOORPLAN
export DIE_AREA = 0 0 73.872 304.56
export CORE_AREA = 1.08 1.08 72.792 303.48
# Centre line of the top's corridor above the partition's south edge.
export CORRIDOR_CENTER_Y = 151.2
export RECORD_WEST_STRIP = 5.4
export RECORD_EAST_STRIP = 4.32
export RECORD_PIN_CHANNEL = 4.32
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64

# ROUTING
export MAX_ROUTING_LAYER = M6
# The release banks' rows cross the strip's height on M3 and M5, which overflowed about 8,800
# gcells at the common 20% reduction.
export ROUTING_LAYER_ADJUSTMENT = 0.10
# Repair after global routing added cells where the strip was already full, and the incremental
# route then stopped on congestion (GRT-0232). The tree stage's repair stands, with setup and
# hold met there.
export SKIP_INCREMENTAL_REPAIR = 1
