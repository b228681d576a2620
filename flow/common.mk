export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7

# LIBRARIES
# LVT first, so flops and clock buffers are LVT. SLVT stays out of revision A and is left for the ECO rounds.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
# The CRC tables are built by constant functions whose loops run past slang's default of 4,000 steps.
export SYNTH_SLANG_ARGS = --unroll-limit=4000000
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
# ABC maps for revision B's period.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# CONSTRAINTS
# The flow keeps its own copy of the path, because ORFS drops SDC_FILE after synthesis.
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export DESIGN_SDC = $(SDC_FILE)
export SCAN_ENABLE_PORT = scan_en

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Pins are placed by interface in the floorplan. ORFS reads this hook there and then leaves
# the pins alone in its own pin placement step.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_$(DESIGN_NAME).tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_$(DESIGN_NAME).tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
# Revision A closes at 1.0395 ns but repairs to 1.0 ns, so the revision B ECO starts with 40 ps in hand.
# ORFS drops SETUP_SLACK_MARGIN in the placement stage, so the hook there reads SETUP_MARGIN.
export SETUP_MARGIN = 40
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN)
export HOLD_SLACK_MARGIN = 10
# Routed slews came out up to 32% over global routing's estimate on the lane's long nets.
export SLEW_MARGIN = 25
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER_CELL)
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/keep_pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 0:core_clk 1:core_clk
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_place.tcl

# CLOCK TREE
# BUFx12 throughout, sized on M5's resistance, with leaf clusters of 30 sinks to save a level.
# Each bank gets its own clock buffer, hung on the tree BANK_CLOCK_LEAD ps ahead of the registers
# that drive the bank.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export ROOT_GATE_CELL = ICGx4_ASAP7_75t_L
export BANK_CLOCK_LEAD = 40
export BANK_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
# The lane overflowed by 19 edges on M4 and M5 at the platform's 25% reduction of every layer.
export ROUTING_LAYER_ADJUSTMENT = 0.20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl

# ECO ROUND (flow/scripts/eco.tcl)
# Swaps first: RVT to LVT on paths under 5 ps of setup slack, LVT to RVT on paths under 5 ps of
# hold slack where a cell's setup slack keeps 60 ps. Then, with ECO_ROUTE, wires: leaves whose
# register clock pins see over 58 ps at the slow corner are split into groups of 25 um (lane run
# 3's slowest leaves read 2 to 15% more at SS than at TT, where the bound of 60 ps applies), and
# slew, setup and hold are repaired with margins of 5% and 5 ps on the routed parasitics. The
# drivers of nets still over 320 ps less 5% are upsized.
export ECO_ROUTE ?= 1
export ECO_INPUT ?= 5_3_fillcell.odb
export ECO_INPUT_SDC ?= 5_1_grt.sdc
export ECO_NAME ?= 5_4_eco
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_GUARD ?= 60
export ECO_CLOCK_SLEW ?= 58
export ECO_NEIGHBOUR_REACH ?= 1.08
export ECO_NEIGHBOUR_ROWS ?= 0
export ECO_CLOCK_DIAMETER ?= 25
export ECO_SLEW_MARGIN ?= 5
export ECO_MAX_SLEW ?= 320
# A late register (ECO_LATE_REGISTERS_<round>) takes its clock through 2 RVT BUFx2, about 40 ps at
# SS and 24 ps at FF behind its leaf.
export ECO_LATE_BUFFER ?= BUFx2_ASAP7_75t_R
export ECO_LATE_STAGES ?= 2

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
