# hedonic-dre

hedonic-dre is the capture-replay decompression engine of one replay port of a
400GbE recording appliance. Storage DMA delivers compressed capture blocks on a
512-bit AXI4-Stream, four decode lanes rebuild the recorded bytes, and a record
partition rebuilds each packet header from its flow's context and sends the
packets to the MAC when the replay time reaches their stamps. It is built in
ASAP7 as a hierarchy: one lane partition placed four times, a record partition
and a top, with 76 SRAM macros, for 962 MHz (revision A) and then 1.0 GHz by
timing ECOs (revision B).

![placed lane partition](runs/lane_place.png)

The placed lane partition (`dre_lane`, run `build/parser_flow_final`, commit
30655f8): 16 block buffer banks in two groups on the north side, the copy
engine and parser between and below them, and the ports on the south edge that
faces the corridor.

**Status: not signed off.** The RTL, the testbench and the constraints are
complete at full size; the partitions are placed; the top, the clock trees,
routing and sign-off are not done yet. Figures below are from commit 30655f8
for the lane and bench and 8119cb6 for the record partition unless a row says
otherwise.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,207 (`+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane | met |
| testbench | every run passes | 12 of 12 runs pass | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | met |
| four-state reset check | no unknown control output | no unknown output in 786 cycles | met |
| setup at 962 MHz, placed, slow corner | WNS about -52 ps or better | lane +34.4 ps; record -60.8 ps at global placement | lane met, record open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 62,013, record 44,352 at synthesis | open, about 2.4 times the plan |
| SRAM macros | 76 | 76 in the RTL, 16 per lane placed | met in the RTL |
| lane utilization | 50% | 50.0% (cells and macros over core) | met |
| SLVT share | at most 32% | 0% in the placed lane | met so far |
| flops behind clock gates | at least 90% | 100% in the placed lane | met so far |
| clock skew and insertion | 100 ps, 595 ps | no clock tree yet | open |
| static IR drop | 3% in all | not run | open |
| idle power | at most 15% of load | not run | open |
| outline | near 1.6:1 | 509.3 x 315.4 um planned, 1.615:1 | planned |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/`.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    .ci/run                      # the test command: make ci
    make ci                      # bench, mutants, lane placement, early sign-off, floorplan check
    make place-dre_lane          # one level to one stage (synth, floorplan, place, cts, route, final)
    make check-scripts           # the project's own checks on the final layouts
    python3 model/gen_cases.py   # regenerate tests/cases from the reference model

The build folder `build/` is made by the flow; it is not part of the
repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture notes, floorplan, verification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two register file macros |
| `model/` | Python reference model, block encoder and test case generator |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `tests/cases/` | generated test streams and expected results |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings and hook scripts per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
