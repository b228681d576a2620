include $(dir $(lastword $(MAKEFILE_LIST)))../dre_lane/config.mk

# REVISION B
# The 1.0 GHz lane is an ECO on revision A's routed lane: threshold swaps alone, SLVT among them,
# under its own SDC, with every wire kept.
export ASAP7_USE_VT = LVT RVT SLVT
export ECO_SDC = $(PROJECT_DIR)/constraints/revb/dre_lane_func.sdc
export ECO_ROUTE = 0
# Port skew at 1.0 GHz: revision A's leaf clkbuf_leaf_3__057901__split_1 clocks 20 FIFO registers
# (u_fifo.entry_data[1][*]) latest of the 4,741 port registers, 51.17 ps after their mean at SS
# against 50.0 (runs/eco_round2.rst). With it and its feed repeater in SLVT, the leaf's registers
# came 9.6 ps earlier in an STA session on the same extraction, and no slack moved.
export ECO_FAST_CLOCK_BUFFERS = clkbuf_leaf_3__057901__feed_1_0 clkbuf_leaf_3__057901__split_1
