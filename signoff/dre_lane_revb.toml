# Revision B: the lane at 1.0 GHz, an ECO of threshold swaps on revision A's routed lane.
include = "signoff/dre_lane.limits.toml"
design = "designs/dre_lane_revb.json"

[files]
synth = "build/flow/dre_lane/results/asap7/dre_lane/base/1_2_yosys.v"
odb = "build/flow/dre_lane/results/asap7/dre_lane/revb/6_final.odb"
gds = "build/flow/dre_lane/results/asap7/dre_lane/revb/6_final.gds"

# The ECO swaps thresholds only: every cell keeps its place and every wire stays.
[frozen]
start = "build/flow/dre_lane/results/asap7/dre_lane/revb/5_3_fillcell.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_3__057901__feed_1_0", "clkbuf_leaf_3__057901__split_1"]
reason = "revision B may resize, swap, buffer or move cells, but the swaps alone close it, so the round also keeps every place and the clock tree; the two clock buffers of the latest port leaf move one threshold faster in place, on the same nets, for the 50 ps port skew at 1.0 GHz (runs/revb.rst)"

[[mode]]
name = "func"
sdc = ["constraints/revb/dre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The bench drives the lane inside the whole design, whose record partition holds these.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The lane takes every beat whole and counts a block's bytes from the header's compressed length,
# so it reads no keep bit. The port stays, so that the lane's beat equals the dispatcher's.
[[allow]]
what = "unread_input"
names = ["in_keep*"]
reason = "the lane counts a block's bytes from its header's compressed length and reads no keep bit; the port stays so that the lane's beat equals the dispatcher's"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added on the database after synthesis"

# PORT BUDGETS
# Derived from the top's floorplan: the lane's inputs come from flops in the corridor and its
# outputs go to the corridor's drain chain, so the top keeps 420 ps of each input and 520 ps of
# each output, and shift leaves the top 5.5 ns of the 10 ns period.
[[timing.port]]
name = ["in_valid", "in_data*", "in_keep*", "in_last", "drain_read", "drain_free", "core_rst", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

# The root clock gate is clocked at the head of the tree, so its enable keeps a quarter of the
# period.
[[timing.port]]
name = ["cfg_clock_on"]
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = ["in_pop", "drain_offer*", "drain_valid", "drain_data*", "sts_busy", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
