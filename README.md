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
(`doc/specification.rst`, "RTL freeze"). Every level is now routed to GDS and judged by a whole
`signoff run`, and none passes:

- The lane (`runs/signoff.rst`): 22 checks pass, structure and the run record are met, and
  electrical, slack, clock-pin slew and IR drop are open.
- The record partition, record run 9 (flow of commit 725b26b, `runs/closure.rst`): routed with
  no violation after 17 passes; its final netlist now matches synthesis and the RTL, and the
  workload runs on it. Slack (setup -74.9 ps, hold -32.2 ps), electrical (163 slew misses),
  clocks (port skew 103 ps, clock-pin slew 212 ps) and IR drop (0.84%) are open.
- The top, top run 15 (flow of commit 851f6ea, `runs/closure.rst`): routed with no violation
  after 6 passes and written to GDS; 22 checks pass, among them equiv, rtl, gatesim and lvs,
  and the port registers now meet their skew. Open are setup -68.4 ps and hold -9.2 ps, 341 slew misses, clock-pin
  slew, IR drop on VSS (3.19%), two width rules at the grid's via stacks (drc), and the
  partitions' own runs (levels). The `macros` check fails (a pending row now) because the top was built from a
  synthesis database holding an older record abstract; a floorplan check now stops on that, and
  the grid's via stacks are now bounded against the two width rules (checked at the floorplan
  only), but the top has not been built again.

No repair round after detailed routing has finished at any level: the round on record run 9
was stopped by memory in its first routing pass. Figures come from the RTL of commit 0bbebed
unless a row names another run.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`; also in `build/signoff/dre_lane`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`); each partition above 90% at its own level | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | 22 checks pass, 2 more met; setup -91 ps, hold -6 ps, 192 slew misses, IR 1.0% against 0.5% (`build/signoff/dre_lane_2`) | open |
| record, routed, signoff | SIGNOFF PASS | record run 9: routed to GDS with no routing violation; whole signoff run with `--record`: 23 checks pass (equiv, rtl, gatesim and power among them), open are setup -74.9 ps and hold -32.2 ps, 163 slew misses, port skew 103 ps and clock-pin slew 212 ps, IR 0.84% against 0.5% (`build/signoff/dre_record_r9b`, `runs/closure.rst`) | open |
| top, routed | SIGNOFF PASS | top run 15: no overflow, no detailed-routing violation, GDS written; whole signoff run with `--record`: 22 checks pass (lvs among them); open are setup -68.4 ps and hold -9.2 ps, 341 slew misses, clock-pin slew on 100 pins (worst 228 ps), IR VSS 3.19% against 2.5%, M6.W.2 and M7.W.2 at the grid's via stacks, and the partitions' runs; `macros` fails, since the top was routed from a synthesis database holding an older record abstract (`build/signoff/dre_top_r15`, `runs/closure.rst`) | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in the partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | the partitions balanced to one another at the top at about 849 ps of insertion; the top's port registers pass the port-skew check (top run 15); the top's own registers from 842 to 976 ps at the tree stage of top run 11 (`runs/closure.rst`); the routed lane alone: 533 ps and 127 ps at SS (`runs/own_checks.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 1.0% (`build/signoff/dre_lane`); record 0.84% (`build/signoff/dre_record_r9b`); the top with bump sources: VSS 3.19% against 2.5%, VDD within (`build/signoff/dre_top_r15`); the rows east of the record strip now meet the mesh (`runs/closure.rst`); estimates, since the banks have a typical view only | open |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole on each level: the lane (`build/signoff/dre_lane_2`), the record
(`build/signoff/dre_record_r9b`) and the top (`build/signoff/dre_top_r15`).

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
