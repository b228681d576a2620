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
(`doc/specification.rst`, "RTL freeze"). Every level is routed to GDS and judged by a whole
`signoff run`, and none passes:

- The lane (`runs/signoff.rst`): 22 checks pass, structure and the run record are met, and
  electrical, slack, clock-pin slew and IR drop are open.
- The record partition, record run 9 (flow of commit 725b26b, `runs/closure.rst`): routed with
  no violation; its final netlist matches synthesis and the RTL. Slack (setup -74.9 ps, hold
  -32.2 ps), electrical (163 slew misses), clocks (port skew 103 ps, clock-pin slew 212 ps) and
  IR drop (0.84%) are open. Record run 10 split its long clock leaves and routed clean, but its
  hold repair then cost setup (-209.4 ps at sign-off), so the record stays at run 9 (`runs/leaves.rst`).
- The top, top run 16 (flow of commit 06a6acf, `runs/leaves.rst`): built again from synthesis
  on the final abstracts, with the grid's via stacks bounded and the long clock leaves split;
  routed with no violation after 7 passes. In its whole signoff run `macros` and `clocks` now
  pass with drc (no marker left at the grid's via stacks), lvs, equiv, rtl and gatesim. Open
  are setup -59.7 ps and hold -6.5 ps, 336 slew misses, IR drop (VSS 3.85%, VDD 3.00%
  against 2.5%) and the partitions' own runs (levels).

No repair round after detailed routing has finished at any level: on the record and on the top
the round's detailed routing behaved as a whole new route, and it stopped with DRT-1231 on the
record and stalled at 188 violations on the top (`runs/leaves.rst`). Figures come from the RTL
of commit 0bbebed unless a row names another run.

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
| top, routed | SIGNOFF PASS | top run 16: no overflow, no detailed-routing violation, GDS written; whole signoff run: macros, clocks, drc, lvs, equiv, rtl and gatesim among the checks that pass; open are setup -59.7 ps and hold -6.5 ps, 336 slew misses, IR VSS 3.85% and VDD 3.00% against 2.5% and the partitions' runs (`build/signoff/dre_top_r16`, `runs/leaves.rst`) | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in the partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | the partitions balanced to one another at the top at about 849 ps of insertion; the top's clocks check passes, port skew and clock-pin slew (top run 16, `build/signoff/dre_top_r16`); the routed lane alone: 533 ps and 127 ps at SS (`runs/own_checks.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 1.0% (`build/signoff/dre_lane`); record 0.84% (`build/signoff/dre_record_r9b`); the top with bump sources: VSS 3.85% and VDD 3.00% against 2.5% (`build/signoff/dre_top_r16`), up from 3.19% once the via stacks were bounded for the width rules (`runs/leaves.rst`); estimates, since the banks have a typical view only | open |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole on each level: the lane (`build/signoff/dre_lane_2`), the record
(`build/signoff/dre_record_r9b`) and the top (`build/signoff/dre_top_r16`). The top's figures in
`runs/signoff.csv` are still top run 15's, whose run was the last with `--record`.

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
