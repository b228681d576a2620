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
# The strip west of the context column takes the wires that run along the column. At 5.4 um,
# with the column whole in front of the west pins, it overflowed (runs/routing.rst).
export RECORD_WEST_STRIP = 5.4
# The context column opens around the corridor line, so that the drained rows and the context
# port run straight in from the west pins on M2 to M6, past no macro. The gap spans the pins' 80 um
# with a 2.16 um row step over at each end; at 86.4 um (record run 8) the lower corner of the
# upper quarters stayed congested at a 10% layer reduction, so the gap is 97.2 um (record run 9).
export RECORD_CONTEXT_GAP = 97.2
export RECORD_EAST_STRIP = 4.32
export RECORD_PIN_CHANNEL = 4.32
# The west pins stand on M4 and M6 within 40 um of the corridor's centre line, which is 7.6 um
# beyond the top's 64.8 um corridor at each end. Within the corridor alone, global routing
# overflowed 240 edges where the wires enter and cross the context column.
export RECORD_PIN_SPAN = 80
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
# Record run 9 dropped 0.84% against 0.5%, worst at release banks 1 and 3. The banks get M5 straps
# of their own at 1.08 um, as in the lane. The lane's 2.7 um core straps as well took 7.5% of M5's
# tracks and overflowed global routing by 27 edges (record run 11, variant r11p,
# runs/record_run11.rst); with the banks' straps alone (r11m) it routed without overflow.
export PDN_MACRO_M5_PITCH = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.64

# CLOCK TREE
# Each of the twelve row gates of the input buffer (u_input.row_data) clocked 597 registers over
# the strip's height, and the tree builder gave each gate one subtree whose leaf buffers hung on
# one upper net: in record run 9 at SS, 57 to 201 ps from that net to the leaves' outputs, and the
# gate's registers 444 to 604 ps from the clock port. The port registers spread 103 ps from their
# mean, and the late rows missed hold from the drain inputs. Gates whose registers spread over
# 60 um, or number over 150, get a copy for each such group (clock_util::clone_gates).
export CLOCK_GATE_SPAN = 60
export CLOCK_GATE_SINKS = 150
# The twelve row gates' groups share their middles, and the tree builder moved each gate and its
# root buffer to its registers' middle: in r11m up to 51 gates and root buffers stood within 3 um
# of one, and detailed routing's last violations stood there (runs/record_run11.rst). Each gate
# and copy takes its own slot of 4.32 by 2.16 um, is held there through the tree, and gets its
# root buffer beside it (variant r11s: at most 12 within 3 um).
export CLOCK_GATE_SLOT = 4.32
# Leaves as in the lane: moved or copied to their registers beyond 50 um, and fed through
# repeaters every 50 um (record run 10 split at 70 um without feeds, and left 417 clock pins over
# 60 ps at TT).
export CLOCK_LEAF_REACH = 50
export CLOCK_LEAF_DIAMETER = 50
export CLOCK_LEAF_FEED_STEP = 50

# ROUTING
export MAX_ROUTING_LAYER = M6
# Hold at the banks' inputs is repaired to 30 ps after global routing (flow/scripts/grt_bank_hold.tcl):
# r11s's routed extraction read -5.9 ps there at FF after repair to the common 10 ps. A 25 ps margin
# everywhere found 17,558 endpoints at the tree stage, most of them scan inputs.
export BANK_HOLD_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_bank_hold.tcl
# The release banks' rows cross the strip's height on M3 and M5, which overflowed about 8,800
# gcells at the common 20% reduction, before the pin channels. With all west pins within 40 um
# of the corridor line and the context column whole, 10% left about 100 gcells of overflow at
# the west strip, and detailed routing did not converge at no reduction (record run 7). With the
# column opened at the corridor, 10% leaves 47 gcells at the lower corner of the upper quarters
# and 5% none (record run 8), whose detailed routing still had 8 violations in that corner after
# 34 passes. With the 97.2 um gap, 10% leaves none (record run 9).
export ROUTING_LAYER_ADJUSTMENT = 0.10
# A bound on detailed routing's passes, so that a run always writes its database; violations left
# after the last pass are read from 5_route_drc.rpt and fail the DRC check.
export DETAILED_ROUTE_END_ITERATION = 40

# ECO ROUND
# Swaps, then repairs with wires, but no leaf is split: the record's slow leaves are most of its
# tree (1,020 clock pins over 60 ps), and splitting them rerouted the partition as a whole (record
# run 10, runs/leaves.rst). Swaps alone leave hold misses at the release banks' inputs (-8.1 ps at
# FF on r11m) that only delay cells mend; on r11m's routed layout the repairs placed 57 hold
# buffers and resized 12 cells, and opened 620 nets.
export ECO_ROUTE = 1
export ECO_CLOCK_SLEW = 100000
# The copies of the clock gates near their registers take the clock about 175 ps before the
# registers' mean, and their enables come from drain_valid: on record run 11 (r11m) they missed
# setup by up to 39.0 ps at SS at sign-off, and by 20.5 ps with every missing gate in LVT.
export ECO_GATE_SWAPS = 1
# Cells up to 2.16 um beside a changed cell, in its row and the rows above and below, have their
# nets opened for the round's routing: with 1.08 um in the row alone, r11s's round stopped three
# times on DRT-1231, each time on another flop beside changed cells.
export ECO_NEIGHBOUR_REACH = 2.16
export ECO_NEIGHBOUR_ROWS = 1
# The round reads the record's own SDC over the routed layout's extraction, so that the ports'
# budgets count from the routed tree's mean arrival, as sign-off's do. The flow's written SDC
# keeps the reference register that global routing's tree gave: on r11m the round saw 15 gates'
# enables under 5 ps where sign-off saw 29 miss.
export ECO_SDC = $(PROJECT_DIR)/constraints/dre_record_func.sdc
# Round 5_6_eco3 (ECO_LATE_ROUND in the Makefile, which the record left after record run 12) clocks the twelve word_bad registers of word 5
# later: their row gates clock them about 114 ps before the registers' mean, from which
# drain_data's budget counts, and after the SLVT round record run 12 read -27.6 ps at SS on these
# alone (drain_data[142] through an OR tree). Two buffers give +10 ps there at SS; the paths from
# these registers keep 130 ps, and the scan inputs' hold, -20 ps after the buffers, is repaired
# in the same round.
export ECO_LATE_REGISTERS_5_6_eco3 = $(foreach row,0 1 2 3 4 5 6 7 8 9 10 11,u_input.word_bad[$(row)][5]$$_DFFE_PP_)
# The port registers must reach the registers' mean arrival within 51.975 ps (5% of the period):
# record run 12 read 118.2 ps at SS at sign-off, 1,014 of 9,459 port registers over. At the tree
# stage of record run 13 the gates' clock pins stood from 116 ps before the mean to 19 ps after
# it, and the port registers from 41.7 ps before to 119.9 ps after. clock_util::balance_ports brings each
# gate, and each leaf of the root gate's own tree, to PORT_SKEW_LEVEL ps after the first mean,
# through chains of PORT_SKEW_CHAIN_CELL at its clock input, or hangs a late one on an earlier net
# of its tree within PORT_SKEW_REACH um when it is later than half of PORT_SKEW_WINDOW ps.
export PORT_SKEW_WINDOW = 35
export PORT_SKEW_LEVEL = 40
export PORT_SKEW_REACH = 40
export PORT_SKEW_PASSES = 6
# The corner whose arrivals are balanced: the slow one, where record run 12 read its widest spread.
export PORT_SKEW_CORNER = slow
export PORT_SKEW_CHAIN_CELL = BUFx2_ASAP7_75t_L
# Each bank buffer stands on the VSS M5 strap nearest its bank's clock pins (clock_util::strap_x):
# record run 12's worst VSS drop, 0.501% against 0.5%, was at bank_clock_buffer_10, in the
# release banks' pin channel.
export BANK_CLOCK_STRAP_NET = VSS
# The rows' halo about the banks (MACRO_ROWS_HALO_X) and half a buffer's width.
export BANK_CLOCK_STRAP_CLEARANCE = 1.62
