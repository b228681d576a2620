# hedonic-dre

hedonic-dre is the capture-replay decompression engine of one replay port of a
400GbE recording appliance. Storage DMA delivers compressed capture blocks on a
512-bit AXI4-Stream, four decode lanes rebuild the recorded bytes, and a record
partition rebuilds each packet header from its flow's context and sends the
packets to the MAC when the replay time reaches their stamps. It is built in
ASAP7 as a hierarchy: one lane partition placed four times, a record partition
and a top, with 76 SRAM macros, for 962 MHz (revision A) and then 1.0 GHz by
timing ECOs (revision B).

![routed lane](runs/lane_routed.png)

The routed lane (`dre_lane`, run `build/flow/dre_lane`, flow of commit 471b000): sixteen
banks (orange) in two groups at the north corners and the lane's cells (blue), placed once
and used four times at the top.

**Status: not signed off.** The RTL, the testbench, the reference model and the constraints
are complete at full size, and the RTL and the outline are frozen at commit 0bbebed
(`doc/specification.rst`, "RTL freeze"). The lane has been routed to GDS and judged by a whole
`signoff run`: 22 checks pass, structure and the run record are met (their stale pending
rows, which made them fail, are removed), and electrical, slack, clock-pin slew and IR drop are
open (`runs/signoff.rst`). The record partition was routed to GDS and judged once (record
run 5), but its final netlist differed from synthesis at one bank input. Record run 7, with
the fix suspected then, showed a second cause, a net that kept a scan port's name after the
chains were stitched again, now fixed in the flow (`runs/routing.rst`). Record run 7 put all
its west pins facing the corridor, which let the top route, but its own detailed routing
stopped at 12,775 violations after seven passes, crowded where those pins enter. The top
routes without overflow and reaches no detailed-routing violation (top run 7, flow of commit
f2d90d6, on record run 7's clocked views), but it has no GDS and no signoff run, since no
routed record matches its floorplan (`runs/routing.rst`). Figures come from the RTL of commit 0bbebed unless a row names another run.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`; also in `build/signoff/dre_lane`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`); each partition above 90% at its own level | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | 22 checks pass, 2 more met; setup -91 ps, hold -6 ps, 192 slew misses, IR 1.0% against 0.5% (`build/signoff/dre_lane_2`) | open |
| record, routed, signoff | SIGNOFF PASS | record run 5: routed to GDS with no routing violation, 18 checks pass, final netlist differs from synthesis at one bank input, setup -311 ps (`runs/signoff.rst`); record run 7: global routing without overflow, setup +40.1 ps against the 40 ps margin and hold +9.2 ps after the stage's repair; detailed routing stopped at 12,775 violations after seven passes, at the west pins (`runs/routing.rst`) | open |
| top, routed | SIGNOFF PASS | top run 7: no overflow, no detailed-routing violation, no scan path in the functional mode; a partial signoff run on the partitions' views (record run 7 clocked): clocks and parasitics pass, setup -55.7 ps, `mac_tdata[9]` -111.3 ps, hold -100.2 ps at `mac_tready`, 128 slew misses, two scan ports without buffers (`build/signoff/top_r7_timing`); no GDS, no whole signoff run (`runs/routing.rst`) | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in the partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | about 780 ps insertion at the top's tree stage; the routed lane alone: 533 ps and 127 ps at SS (`runs/own_checks.rst`, `runs/clock_trees.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 1.0% (`build/signoff/dre_lane`); the top's flow analysis of top run 7 read 17.9% on VSS in the corridor's first and last rows, whose rails meet no M5 strap (`runs/routing.rst`) | open |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole on the lane, and in parts on
the top (`lock`, `design`, `bench`, `coverage`, `mutants` and `--early`).

## Use

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    .ci/run                      # the test command: make ci (about 30 minutes on 4 threads)
    make ci                      # bench, coverage, mutants, lane placement, early sign-off, floorplan check
    make place-dre_lane          # one level to one stage (synth, floorplan, place, cts, route, final)
    make signoff                 # every level to GDS, signoff run at each, then the own checks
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
