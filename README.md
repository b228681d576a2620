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
(`doc/specification.rst`, "RTL freeze"). Every level is routed to GDS, has had its first ECO
round after detailed routing (`runs/eco_round1.rst`) and is judged by a `signoff run` (whole at
the lane and the record; at the top without `drc`, `bench`, `coverage` and `mutants`). None
passes yet. The lane's and revision B's figures come from the flow of commit 5338afd,
the record's and the top's from the ECO script of commit 4f37ecd, which routed the top's round
in the round's own session.

- The lane, lane run 3 with ECO round 1 (threshold swaps alone; `build/signoff/dre_lane_r3e`):
  314 cells moved from RVT to LVT close setup (+5.2 ps, from -33.8). SIGNOFF OPEN: 24 checks
  pass, drc, lvs, equiv and ir (VSS 0.42%, VDD 0.41% against 0.5%) among them. Open are hold
  -9.3 ps (12 endpoints), one slew miss (320.6 ps against 320), clock-pin slew on 23 pins
  (200.8 ps, one leaf between the west banks) and port skew (52.9 ps against 52.0 at
  `drain_valid`'s register).
- The record partition, record run 9 with ECO round 1 (threshold swaps alone;
  `build/signoff/dre_record_r9e`): SIGNOFF OPEN, 23 checks pass. Setup is -5.7 ps on 4
  endpoints (-74.9 ps and 294 before), and hold -25.6 ps (7 endpoints), 122 slew misses (163
  before), port skew (103 ps), clock-pin slew (212 ps) and IR drop (0.84%) stay open.
- The top, top run 18 with ECO round 1 (swaps, 2 leaves split, 221 drivers upsized, 5 slew and 1
  hold buffers, routed clean in 5 passes; `build/signoff/dre_top_r18e`, without `drc`, `bench`,
  `coverage` and `mutants`, so no sign-off): setup, hold, clock-pin slew and port skew pass
  (setup -28.7 ps, 8 slew misses and 13 slow clock pins before), as do lvs, equiv and ir. Open
  are one slew miss (322.3 ps at the input of an inverter that the round upsized) and the
  partitions' own runs (levels).
- Revision B's lane (`make revb`, `build/signoff/dre_lane_revb`): the same swap round on a copy
  of revision A's lane at 1.0 GHz, with SLVT, moving 2,033 cells (3.6%) and no wire. Its
  whole signoff run passes 26 checks: setup at 1.0 GHz at every corner, frozen (every cell in
  its place, the tree and the pins unchanged), drc, lvs, equiv, electrical and ir among them.
  Open are hold -9.3 ps on revision A's 12 endpoints and the clock items that revision A's lane
  leaves open; `record` failed because the run was made without `--record`. The record
  and the top have no revision B round yet.

The lane's round with wires (split leaves, hold and slew buffers) did not route clean: 405
violations stayed through three passes, so the lane takes swaps alone for now
(`runs/eco_round1.rst`). Figures come from the RTL of commit 0bbebed unless a row names another
run.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/verif/mutants`; also in `build/signoff/dre_lane`) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/verif/mutants`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,712 of 1,712), branches 99.72% (718 of 720) (`build/verif/coverage`); each partition above 90% at its own level | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | lane run 3 with ECO round 1 (swaps alone): SIGNOFF OPEN, 24 checks pass (drc, lvs, equiv, ir among them); setup +5.2 ps (from -33.8), open are hold -9.3 ps, 1 slew miss (320.6 ps), clock-pin slew 200.8 ps on 23 pins, port skew 52.9 ps at one register (`build/signoff/dre_lane_r3e`, `runs/eco_round1.rst`) | open |
| record, routed, signoff | SIGNOFF PASS | record run 9 with ECO round 1 (swaps alone): SIGNOFF OPEN, 23 checks pass (equiv, rtl, lvs, gatesim and power among them); open are setup -5.7 ps (from -74.9) and hold -25.6 ps, 122 slew misses, port skew 103 ps and clock-pin slew 212 ps, IR 0.84% against 0.5% (`build/signoff/dre_record_r9e`, `runs/eco_round1.rst`) | open |
| top, routed | SIGNOFF PASS | top run 18 with ECO round 1: routed clean; signoff run without drc, bench, coverage and mutants, 20 checks pass (setup +4.9 ps, hold, clock-pin slew, port skew, lvs, equiv, ir among them); open are 1 slew miss (322.3 ps) and the partitions' runs; slack and clocks failed only on their pending rows, now removed (`build/signoff/dre_top_r18e`, `runs/eco_round1.rst`); top run 17's whole run passed drc | open |
| 1.0 GHz (revision B) | signed off | lane only (`make revb`, `build/signoff/dre_lane_revb`): 2,033 cells swapped (3.6%), no wire changed; setup met at 1.0 GHz and frozen passes; open are hold -9.3 ps and revision A's clock items; the record and the top not started | open |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | 0% in revision A; revision B's lane 0.8% (540 of 65,869 placed cells, variant `revb`) | met so far |
| flops behind clock gates | at least 90% | 100% in the lane, every flop behind the root gate (`runs/own_checks.rst`) | met so far |
| clock skew and insertion | 100 ps, 595 ps | flat over every level (`make check-clock-tree` on lane run 3, record run 9 and top run 18): insertion 978.4 ps and skew 238.7 ps at SS, 624.7 and 181.9 ps at FF (top run 17's levels: 923.5 and 166.2 ps at SS); the latest flops sit on lane 2's leaf between its west banks; the partitions balanced to one another at the top at about 871 ps | open |
| static IR drop | 3% in all, 0.5% a partition | lane 0.42% VSS, 0.41% VDD (`build/signoff/dre_lane_r3e`, within its share); record 0.84% (`build/signoff/dre_record_r9e`); the top with its M9 straps as sources: VSS 0.44% and VDD 0.54% against 2.5% after the ECO round (`build/signoff/dre_top_r18e`; top run 18 read 1.44% and 1.66%, and the cause of the difference was not examined); estimates, since the banks have a typical view only | open, the record's share |
| idle power | at most 15% of load | whole design not run on routed netlists; 0.3% in each routed lane (`runs/own_checks.rst`) | open |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records
under `runs/` (table in `runs/runs.rst`). Sign-off has run whole, with `--record` into
`runs/signoff.csv`, on the lane (`build/signoff/dre_lane_r3e`) and the record
(`build/signoff/dre_record_r9e`) after ECO round 1, and on the top for top run 17
(`build/signoff/dre_top_r17`); the top's run after the round (`build/signoff/dre_top_r18e`) left
out `drc`, `bench`, `coverage` and `mutants` and recorded nothing. The project's own checks
(`make check-scripts`) ran on lane run 1's routed database and on the placed levels
(`runs/own_checks.rst`); `check-clock-tree` ran on lane run 3, record run 9 and top run 18 before
the ECO round, and none ran after it.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    .ci/run                      # the test command: make ci (about 30 minutes on 4 threads)
    make ci                      # bench, coverage, mutants, lane placement, early sign-off, floorplan check
    make place-dre_lane          # one level to one stage (synth, floorplan, place, cts, route, eco, final)
    make signoff                 # every level to GDS, signoff run at each, then the own checks
    make check-scripts           # the project's own checks on the final layouts
    make revb                    # revision B's lane (1.0 GHz): swap ECO on revision A's lane, to GDS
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
