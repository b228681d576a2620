# deliberate test bug: writes a copy of a level's database with every other logic cell swapped
# to its SLVT twin, as a bad input for scripts/area_checks.py. Run with openroad -python.
import os
import sys

import odb

source, target = sys.argv[1:3]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
db = odb.dbDatabase.create()
odb.read_db(db, source)
odb.read_lef(db, f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")

swapped = 0
candidates = 0
for inst in db.getChip().getBlock().getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() != "CORE" or not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")):
        continue
    candidates += 1
    if candidates % 2:
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, target)
print(f"{swapped} cells swapped to SLVT in {target}")
