# hedonic-dre

hedonic-dre is the capture-replay decompression engine of one replay port of a
400GbE recording appliance. Storage DMA delivers compressed capture blocks on a
512-bit AXI4-Stream, four decode lanes rebuild the recorded bytes, and a record
partition rebuilds each packet header from its flow's context and sends the
packets to the MAC when the replay time reaches their stamps. It is built in
ASAP7 as a hierarchy: one lane partition placed four times, a record partition
and a top, with 76 SRAM macros, for 962 MHz (revision A) and then 1.0 GHz by
timing ECOs (revision B).

![routed lane](runs/lane_run3_routed.png)

The routed lane (`dre_lane`, lane run 3 in `build/flow/dre_lane`, flow of commit 53aa289):
sixteen banks (orange) in two groups at the north corners and the lane's cells (blue), placed
once and used four times at the top.

**Status: not signed off.** The RTL, the testbench, the reference model and the constraints
are complete at full size, and the RTL and the outline are frozen at commit 0bbebed
(`doc/specification.rst`, "RTL freeze"). Every level is routed to GDS and judged by a
`signoff run` (whole at the lane and the record; at the top without `drc`, `bench`, `coverage`
and `mutants`), and none passes:

- The lane, lane run 3 (flow of commit 53aa289, `runs/lane_run3.rst`): a denser M5 grid over
  and between its banks, repeaters on the banks' clock feeds, a 60 ps bank lead and clock leaves
  split by their span. Its whole signoff run passes 23 checks; IR drop is within its bound (VSS
  0.42%, VDD 0.41% against 0.5%) and `ir` failed only on its pending row, now removed; open
  are setup -33.8 ps (37 endpoints, bank read wires) and hold -9.3 ps (12 endpoints), 2 slew
  misses (334.8 ps against 320), clock-pin slew on 23 pins (worst 200.8 ps on a leaf in the rows
  between the banks) and port skew (52.9 ps against 52.0 at one register).
- The record partition, record run 9 (flow of commit 725b26b, `runs/closure.rst`): routed with
  no violation; its final netlist matches synthesis and the RTL. Slack (setup -74.9 ps, hold
  -32.2 ps), electrical (163 slew misses), clocks (port skew 103 ps, clock-pin slew 212 ps) and
  IR drop (0.84%) are open. Record run 10 split its long clock leaves and routed clean, but its
  hold repair then cost setup (-209.4 ps at sign-off), so the record stays at run 9 (`runs/leaves.rst`).
- The top, top run 18 (flow of commit e72d11a, `runs/top_run18.rst`): built again on lane run
  3's abstracts, with the register port moved beside the record, the scan ports south of the
  corridor, no routing along the lanes' margins and clock leaves split by their span; routed
  with no violation after 8 passes. Its signoff run (`build/signoff/dre_top_r18`, without
  `drc`, `bench`, `coverage` and `mutants`, so no sign-off) passes ir (VSS 1.44%, VDD 1.66%
  against 2.5%), hold, port skew, lvs and equiv; open are setup -28.7 ps (23 endpoints, from lane
  2's `drain_valid`), 8 slew misses (worst 353.9 ps, against 47 and 766 ps in top run 17),
  clock-pin slew on 13 pins (worst 72.2 ps, against 65 and 124.7 ps) and the partitions' own
  runs (levels). Top run 17's whole run passed drc on its own GDS.

No repair round after detailed routing has finished at any level: on the record and on the top
the round's detailed routing behaved as a whole new route, and it stopped with DRT-1231 on the
record and stalled at 188 violations on the top (`runs/leaves.rst`). The round now keeps every
net's guides and reopens the nets of a pin without access; it has not yet been run to its end.
Figures come from the RTL of commit 0bbebed unless a row names another run.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`; also in `build/signoff/dre_lane`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`); each partition above 90% at its own level | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | lane run 3: 23 checks pass; IR drop VSS 0.42%, VDD 0.41% within the bound (`ir` failed on its stale pending row, now removed); setup -33.8 ps, hold -9.3 ps, 2 slew misses, clock-pin slew 200.8 ps on 23 pins, port skew 52.9 ps at one register (`build/signoff/dre_lane_r3`, `runs/lane_run3.rst`) | open |
| record, routed, signoff | SIGNOFF PASS | record run 9: routed to GDS with no routing violation; whole signoff run with `--record`: 23 checks pass (equiv, rtl, gatesim and power among them), open are setup -74.9 ps and hold -32.2 ps, 163 slew misses, port skew 103 ps and clock-pin slew 212 ps, IR 0.84% against 0.5% (`build/signoff/dre_record_r9b`, `runs/closure.rst`) | open |
| top, routed | SIGNOFF PASS | top run 18: no overflow, no detailed-routing violation, GDS written; signoff run without drc, bench, coverage and mutants (SIGNOFF PARTIAL, 20 checks pass, lvs, equiv, ir and hold among them); open are setup -28.7 ps, 8 slew misses (353.9 ps), clock-pin slew 72.2 ps on 13 pins and the partitions' runs (`build/signoff/dre_top_r18`, `runs/top_run18.rst`); top run 17's whole run passed drc | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in the partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | flat over every level (`make check-clock-tree` on lane run 3, record run 9 and top run 18): insertion 978.4 ps and skew 238.7 ps at SS, 624.7 and 181.9 ps at FF (top run 17's levels: 923.5 and 166.2 ps at SS); the latest flops sit on lane 2's leaf between its west banks; the partitions balanced to one another at the top at about 871 ps | open |
| static IR drop | 3% in all, 0.5% a partition | lane 0.42% VSS, 0.41% VDD (`build/signoff/dre_lane_r3`, within its share); record 0.84% (`build/signoff/dre_record_r9b`); the top with its M9 straps as sources: VSS 1.44% and VDD 1.66% against 2.5% (`build/signoff/dre_top_r18`, `runs/top_run18.rst`); estimates, since the banks have a typical view only | open, the record's share |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole, with `--record` into
`runs/signoff.csv`, on the lane (`build/signoff/dre_lane_r3`, lane run 3) and the record
(`build/signoff/dre_record_r9b`), and on the top for top run 17 (`build/signoff/dre_top_r17`);
top run 18's run (`build/signoff/dre_top_r18`) left out `drc`, `bench`, `coverage` and `mutants`
and recorded nothing. The project's own
checks (`make check-scripts`) ran on lane run 1's routed database and on the placed levels
(`runs/own_checks.rst`); on the current levels (lane run 3, record run 9, top run 18) only
`check-clock-tree` was run.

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
