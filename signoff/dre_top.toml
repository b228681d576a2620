include = "signoff/dre_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dre_top/results/asap7/dre_top/base/1_2_yosys.v"
odb = "build/flow/dre_top/results/asap7/dre_top/base/6_final.odb"
gds = "build/flow/dre_top/results/asap7/dre_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]

# PARTITIONS
[[macro]]
name = "dre_lane"
lef = "build/flow/dre_lane/results/asap7/dre_lane/base/dre_lane.lef"
gds = "build/flow/dre_lane/results/asap7/dre_lane/base/6_final.gds"
lib = { slow = "build/flow/dre_lane/results/asap7/dre_lane/base/dre_lane_slow.lib", typical = "build/flow/dre_lane/results/asap7/dre_lane/base/dre_lane_typical.lib", fast = "build/flow/dre_lane/results/asap7/dre_lane/base/dre_lane_fast.lib" }

[[macro]]
name = "dre_record"
lef = "build/flow/dre_record/results/asap7/dre_record/base/dre_record.lef"
gds = "build/flow/dre_record/results/asap7/dre_record/base/6_final.gds"
lib = { slow = "build/flow/dre_record/results/asap7/dre_record/base/dre_record_slow.lib", typical = "build/flow/dre_record/results/asap7/dre_record/base/dre_record_typical.lib", fast = "build/flow/dre_record/results/asap7/dre_record/base/dre_record_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added on the database after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses that are multiples of 4 (doc/interface.rst, reg_addr), so it decodes reg_addr[11:2] and never reads the two low bits"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_record.scan_in"]
modes = ["func"]
reason = "the scan inputs feed only the scan chains; in the functional mode scan_en is held at 0, so no register captures them, and the functional SDC gives their setup a false path for that reason (constraints/dre_top_func.sdc); the partitions' timing views show their scan_in pins as core_clk endpoints, which is where the search meets them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets are asynchronous at the pins; each reaches only three-flop synchronizers (u_core_reset_sync, u_reg_reset_sync, u_register_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["request"]
to = ["u_register_file.u_request_sync.stage[0]"]
reason = "the register port's request, level until the acknowledge returns, taken into core_clk by three flops"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
to = ["u_register_port.u_acknowledge_sync.stage[0]"]
reason = "the core's acknowledge, level until the request falls, taken into reg_clk by three flops"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_word", "request_data"]
reason = "held stable while the request is high; the core takes them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "held stable while the acknowledge is high; the register port takes it only after its synchronized acknowledge rises"

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry data only in shift, but their ports stay timed in the functional mode on
# core_clk, with the DMA port's budget, so that no scan path is left without a bound.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
