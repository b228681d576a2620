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
`signoff run`: 22 checks pass, structure and the run record are met, and electrical, slack,
clock-pin slew and IR drop are open (`runs/signoff.rst`). The record partition was routed to
GDS and judged once (record run 5), but its final netlist differed from synthesis at one bank
input. Its pins now all face the corridor; record run 8 (flow of commit 624360e) opens its
context column where those pins enter, and its detailed routing came down from 49,482 to 8
violations by pass 34 but was stopped unfinished (`runs/balance.rst`). The top (top
run 9, flow of commit 4869026, on record run 8's clocked views) routes with no overflow and no
detailed-routing violation; with the partitions' clocks now balanced and the reset synchronizer
at its loads, the MAC port passes and the partial signoff run leaves setup -121.6 ps inside the
top and hold -11.2 ps (`runs/balance.rst`). The top has no GDS and no whole signoff run, since
the record's GDS is not written. Figures come from the RTL of commit 0bbebed unless a row names
another run.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`; also in `build/signoff/dre_lane`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`); each partition above 90% at its own level | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | 22 checks pass, 2 more met; setup -91 ps, hold -6 ps, 192 slew misses, IR 1.0% against 0.5% (`build/signoff/dre_lane_2`) | open |
| record, routed, signoff | SIGNOFF PASS | record run 5: routed to GDS with no routing violation, 18 checks pass, final netlist differs from synthesis at one bank input, setup -311 ps (`runs/signoff.rst`); record run 8: global routing without overflow at a 5% layer reduction, setup +9.0 ps and hold +10.0 ps after the stage's repair; detailed routing at 8 violations after pass 34, stopped unfinished (`runs/balance.rst`) | open |
| top, routed | SIGNOFF PASS | top run 9: no overflow, no detailed-routing violation; a partial signoff run on the partitions' views (record run 8 clocked): parasitics and sdc pass, setup -121.6 ps inside the top, hold -11.2 ps into the record, 8 port registers and 18 clock pins over their limits, 261 slew misses (`build/signoff/top_r9_timing`); no GDS, no whole signoff run (`runs/balance.rst`) | open |
| 1.0 GHz (revision B) | signed off | not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in the partitions | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | partitions balanced to one another at the top at about 930 ps of insertion; the top's own registers spread by about 200 ps (top run 8, `runs/balance.rst`); the routed lane alone: 533 ps and 127 ps at SS (`runs/own_checks.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 1.0% (`build/signoff/dre_lane`); the top's flow analysis of top run 9 read VSS 21% in the rows east of the record strip, which had no M5 strap; with a strap pair there, top run 10 reads 11.8%, still in those rows (`runs/balance.rst`) | open |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole on the lane, and in parts on
the top (`lock`, `design`, `bench`, `coverage`, `mutants` and `--early`; `parasitics`, `sdc`,
`slack`, `clocks` and `electrical` on the routed top run 9).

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
