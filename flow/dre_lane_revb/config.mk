include $(dir $(lastword $(MAKEFILE_LIST)))../dre_lane/config.mk

# REVISION B
# The 1.0 GHz lane is an ECO on revision A's routed lane: threshold swaps alone, SLVT among them,
# under its own SDC, with every wire kept.
export ASAP7_USE_VT = LVT RVT SLVT
export ECO_SDC = $(PROJECT_DIR)/constraints/revb/dre_lane_func.sdc
export ECO_ROUTE = 0
