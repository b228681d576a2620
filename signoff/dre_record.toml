include = "signoff/dre_record.limits.toml"
design = "designs/dre_record.json"

[files]
synth = "build/flow/dre_record/results/asap7/dre_record/base/1_2_yosys.v"
odb = "build/flow/dre_record/results/asap7/dre_record/base/6_final.odb"
gds = "build/flow/dre_record/results/asap7/dre_record/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dre_record_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_record_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# A drained row's length is a whole number of 8-byte words, since every block length is a multiple
# of eight, so the record stores the word count and reads no byte bits below it.
[[allow]]
what = "unread_input"
names = ["drain_bytes[0]", "drain_bytes[1]", "drain_bytes[2]"]
reason = "a drained row holds whole 8-byte words, so the record counts words from drain_bytes[6:3] and never reads the three byte bits; the port keeps the lane's drain format"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added on the database after synthesis"

# PORT BUDGETS
# Derived from the top's floorplan: drain and context inputs come from flops in the corridor and
# the replies go back to it, so the top keeps 420 ps of each input and 520 ps of each output. The
# MAC and replay-time ports run straight to the top's pins, whose 400 ps budget grows by the wire
# across the east and south margins to 450 ps.
[[timing.port]]
name = ["drain_data*", "drain_first", "drain_last", "drain_bytes*", "drain_stamp*", "ctx_req", "ctx_write", "ctx_flow*", "ctx_wdata*", "core_rst", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

# drain_valid enables the row buffer's clock gates, whose copies beside their registers take the
# clock about 175 ps before the registers' mean, so the top keeps 380 ps of it (its path reached the
# pin about 304 ps after the record's mean in top run 19, at SS).
[[timing.port]]
name = ["drain_valid"]
modes = ["func"]
input_ns = [0.0, 0.38]

# The root clock gate is clocked at the head of the tree, so its enable keeps a quarter of the
# period.
[[timing.port]]
name = ["cfg_clock_on"]
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = ["drain_credit", "ctx_ack", "ctx_rdata*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["mac_*", "replay_time*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
