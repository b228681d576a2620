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
