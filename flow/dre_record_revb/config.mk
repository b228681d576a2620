include $(dir $(lastword $(MAKEFILE_LIST)))../dre_record/config.mk

# REVISION B
# The 1.0 GHz record is an ECO on revision A's routed record: threshold swaps alone, SLVT among
# them, under its own SDC, with every wire kept (as the lane's, flow/dre_lane_revb/config.mk).
export ASAP7_USE_VT = LVT RVT SLVT
export ECO_SDC = $(PROJECT_DIR)/constraints/revb/dre_record_func.sdc
export ECO_ROUTE = 0
