# hedonic-dre

hedonic-dre is the capture-replay decompression engine of one replay port of a
400GbE recording appliance. Storage DMA delivers compressed capture blocks on a
512-bit AXI4-Stream, four decode lanes rebuild the recorded bytes, and a record
partition rebuilds each packet header from its flow's context and sends the
packets to the MAC when the replay time reaches their stamps. It is built in
ASAP7 as a hierarchy: one lane partition placed four times, a record partition
and a top, with 76 SRAM macros, for 962 MHz (revision A) and then 1.0 GHz by
timing ECOs (revision B).

![placed top](runs/top_place.png)

The placed top (`dre_top`, run `build/top_flow`, commit c257992): four lanes
(orange, the lower two mirrored) above and below the corridor of top logic
(blue), and the record partition on the east edge where the MAC port leaves.
The partitions are drawn as the placed views that the top used.

**Status: not signed off.** The RTL, the testbench, the reference model and
the constraints are complete at full size, and every level has been placed.
Clock trees, routing, GDS and the sign-off runs at every level are not done,
and the design is about 2.5 times its planned cell count. Figures come from
the RTL of commit 0bbebed unless a row names another run. The RTL and the
outline are frozen at commit 0bbebed (`doc/specification.rst`, "RTL freeze").

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`) | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| setup at 962 MHz, placed, slow corner | within about 5% (-52 ps) | lane +34.4 ps (`build/parser_flow_final`), record 0 failing (`build/record_flow_x1`), top's own paths: only `scan_out[10]` fails, -294 ps (`build/top_flow2`) | met in the partitions, open at the top |
| top timing across partitions | met | not judged: views from before the clock tree carry about -6.4 ns of clock delay | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 62,013, record 46,059, top 15,607 at synthesis: about 311,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane (`build/parser_flow_final`), 55.3% record (`build/record_flow_x1`) at placement | met |
| SLVT share | at most 32% | 0% in the placed partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the placed lane (`scripts/area_checks.py`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | one lane trial with the stock tree: 317 ps skew, 476 ps latency | open |
| static IR drop | 3% in all | not run | open |
| idle power | at most 15% of load | not run | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has been run only in parts:
`lock`, `design`, `bench`, `mutants` and `coverage` on the top, and `--early`
on every level, all passing.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    .ci/run                      # the test command: make ci (about 30 minutes on 4 threads)
    make ci                      # bench, coverage, mutants, lane placement, early sign-off, floorplan check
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
