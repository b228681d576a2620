# hedonic-dre

hedonic-dre is the capture-replay decompression engine of one replay port of a
400GbE recording appliance. Storage DMA delivers compressed capture blocks on a
512-bit AXI4-Stream, four decode lanes rebuild the recorded bytes, and a record
partition rebuilds each packet header from its flow's context and sends the
packets to the MAC when the replay time reaches their stamps. It is built in
ASAP7 as a hierarchy: one lane partition placed four times, a record partition
and a top, with 76 SRAM macros, for 962 MHz (revision A) and then 1.0 GHz by
timing ECOs (revision B).

![routed lane](runs/lane_eco2_routed.png)

The routed lane after its two ECO rounds (`dre_lane`, lane run 3 in `build/flow/dre_lane`,
flow of commit a1b3735): sixteen banks (orange) in two groups at the north corners and the
lane's cells (blue), placed once and used four times at the top.

**Status: the lane is signed off at 962 MHz, and revision B's lane at 1.0 GHz. The record and the top are not signed off. The last finished top, top run 19, is built on record run 9, whose RTL is from before commit 90eb760, so that layout still has both record faults that 90eb760 mends: a record that runs past its block's end is sent as a packet and breaks the next block's packets, and a frame cut by a core reset is closed twice when the MAC returns in the 4th cycle after the reset. The last finished record on the mended RTL, record run 12, misses its port skew (118.2 ps against 51.975) and its VSS drop share (0.501% against 0.5%). Record run 14, with the port registers balanced at the tree stage and the bank buffers on VSS straps, repeats record run 13 to global routing; its detailed routing did not finish within the session on this machine (3 passes in 3 h 37 min at 14 threads), so it has no routed database, ECO round or sign-off run (`runs/record_run14.rst`). From the planned bumps the top misses its 2.5% IR share in an early estimate: 4.69% with the M8 straps drawn over the partitions.**

The RTL, the testbench, the reference model and the constraints are complete at full size,
and the RTL and the outline were frozen at commit 0bbebed (`doc/specification.rst`, "RTL
freeze"); the record's RTL changed once since, at 90eb760, for two faults that bench cases
found (`+test=lengths`, case `overruns`, and the sweep `+test=core_reset`). The layouts are
repaired by ECO rounds after detailed routing (`runs/eco_round1.rst`, `runs/eco_round2.rst`).

Where the figures come from:

| level | run | RTL | flow commit |
|---|---|---|---|
| lane | lane run 3 with ECO rounds 1 and 2 | 0bbebed | a1b3735 |
| revision B's lane | variant `revb` on lane run 3 | 0bbebed | f588e1c |
| record, last finished | record run 12 with ECO rounds 1 to 3 | 90eb760 | 1ef707e |
| record, newest | record run 14 (global routing; detailed routing not finished) | 90eb760 | 4a1f398 |
| top, last finished | top run 19 with ECO rounds 1 to 3, on record run 9 | 0bbebed | ae96ff4 (record run 9: 4f37ecd) |
| top, early IR from the bumps | placed views, M8 straps over the partitions | 90eb760 | ad8a77f |

Record run 12's third ECO round (`ECO_LATE_ROUND`, the word 5 `word_bad` registers clocked
later) runs at commit 1ef707e; the record leaves it from record run 13 on, and its script and
settings stay in the tree. The databases of lane run 3, record run 12 and top run 19 are not
in this machine's build folder; the figures of those runs are the ones their sign-off runs
recorded.

- The lane, lane run 3 with ECO rounds 1 and 2 (`build/signoff/dre_lane_r3w3`): **SIGNOFF
  PASS**, 28 checks. Setup +5.5 ps, hold +5.5 ps, worst slew 302.7 ps, port skew 51.17 ps
  against 51.975, ir 0.414% against 0.5%; drc, lvs, equiv and mutants pass.
- Revision B's lane at 1.0 GHz (`make revb`, `build/signoff/dre_lane_revb_i`): **SIGNOFF
  PASS**, 29 checks. Two clock buffers and 1,714 cells swapped one threshold faster in place,
  no wire moved; SLVT 452 of 66,019 cells (0.7%); setup +5.1 ps, hold +5.5 ps, port skew
  45.70 ps against 50.0, ir 0.430% (`runs/revb.rst`). The record's revision B
  (`signoff/dre_record_revb.toml`) is written but not run, and the top has no revision B round.
- The record, record run 12 with ECO rounds 1 to 3 (`build/signoff/dre_record_r12e3`,
  `runs/record_run12.rst`): 24 checks pass, among them slack (setup +5.3 ps at SS, hold
  +4.7 ps at FF), electrical, clock-pin slew (55.3 ps against 60), drc, lvs, equiv, gatesim,
  routing and mutants. Open: port skew, 118.2 ps against 51.975 at SS (1,014 of 9,459 port
  registers over), and the drop on VSS, 0.501% against 0.5% (VDD 0.464%), an estimate since
  the banks have a typical view only.
- The record, record run 14 (`runs/record_run14.rst`, the flow of record run 13,
  `runs/record_run13.rst`): laid out again from synthesis, since record run 13's databases were
  not in this machine's build cache; its tree stage and global routing repeat record run 13's
  figures exactly. At the tree stage each synthesized gate, and each leaf of the root gate's
  tree, is brought to one level of clock arrival (`clock_util::balance_ports`): the port
  registers stand 15.6 to 45.4 ps after the mean with placement's estimate (41.7 ps before to
  119.9 ps after without), and each bank buffer stands on a VSS M5 strap. Global routing has
  no overflow and reads setup -32.9 ps, at the copied row gates' enables from `drain_valid`.
  Its detailed routing ran 3 passes in 3 h 37 min at 14 threads (52,732, 15,532 and 14,063
  violations, record run 13's counts) and had not finished when the session ended, which
  ended the run; there is no routed database, ECO round or sign-off run.
- The top, top run 19 (`build/signoff/dre_top_r19`, `runs/top_run19.rst`): **SIGNOFF OPEN**,
  28 checks pass, `levels` open on the record alone. Setup +14.4 ps, hold +7.7 ps, worst slew
  306.5 ps, port skew 50.02 ps against 51.975, clock-pin slew 45.5 ps, drc (on the 327 of
  1,632 windows that the tool drew), lvs, equiv, gatesim and mutants pass; the static drop, 1.44% (VSS) and 1.66% (VDD), takes every M9
  strap as an ideal source. It is built on record run 9. No top is built on record run 12 or
  14, nor with the M8 straps over the partitions.

The bench, coverage and mutant figures come from the RTL of commit 8e1fcd7 (`signoff run signoff/dre_top.toml --only lock,design,bench,coverage,mutants --out build/func/top`); the layouts' RTL commits are in the table above.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`, `build/func/top`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/func/top`, RTL of 8e1fcd7) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/func/top`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,713 of 1,713), branches 99.72% (718 of 720) (`build/func/top`); each partition above 90% at its own level (RTL of 0bbebed) | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | lane run 3 with ECO rounds 1 and 2: SIGNOFF PASS, 28 checks (setup +5.5 ps, hold +5.5 ps, drc, lvs, equiv, ir 0.414% among them) (`build/signoff/dre_lane_r3w3`, `runs/eco_round2.rst`) | met |
| record, routed, signoff | SIGNOFF PASS | record run 12 with ECO rounds 1 to 3 on the mended RTL (90eb760): 24 checks pass (slack +5.3 ps and +4.7 ps, electrical, drc, lvs, equiv, gatesim, routing, mutants among them); open are port skew 118.2 ps against 51.975 and IR 0.501% on VSS against 0.5% (`build/signoff/dre_record_r12e3`, `runs/record_run12.rst`); record run 14, with the port registers balanced at the tree stage, did not finish detailed routing (3 passes in 3 h 37 min on this machine) and has no routed database or sign-off run (`runs/record_run14.rst`) | open |
| top, routed | SIGNOFF PASS | top run 19 with ECO rounds 1 to 3, on record run 9: SIGNOFF OPEN, 28 checks pass (macros, drc, lvs, equiv, slack +14.4 ps and +7.7 ps, electrical, clocks, ir with every M9 strap as a source among them); `levels` open on the record (`build/signoff/dre_top_r19`, `runs/top_run19.rst`); no top is built on record run 12 or 14 or with the M8 straps over the partitions, so the last finished top holds the record's RTL from before 90eb760, with both faults that it mends | open |
| 1.0 GHz (revision B) | signed off | lane: SIGNOFF PASS, 29 checks (`make revb`, `build/signoff/dre_lane_revb_i`, `runs/revb.rst`): 2 clock buffers and 1,714 cells swapped, no wire changed, setup +5.1 ps and hold +5.5 ps, port skew 45.70 ps against 50.0; the record's configuration written, not run; the top not started | open, the record and the top |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | by level as delivered: lane 0.0% (lane run 3, `make check-area` in `runs/top_run19.rst`), record 0.1% (record run 12 with its SLVT round, `runs/record_run12.rst`; record run 9 in top run 19: 0.0%), top 0.0% (top run 19); revision B's lane 0.7% (452 of 66,019 placed cells, variant `revb`) | met |
| flops behind clock gates | at least 90% | 98.5% over all levels, 100% in the lane and in the record (`make check-area` on the routed levels, `runs/eco_round2.rst`) | met |
| clock skew and insertion | 100 ps, 595 ps | flat over every level (`make check-clock-tree` on lane run 3 with ECO rounds 1 and 2, record run 9 with round 1, top run 19 with rounds 1 to 3, `build/checks_work/r19`): insertion 951.3 ps and skew 185.3 ps at SS, 628.2 and 165.6 ps at FF; the latest flops are the record's `u_input.row_data` registers, whose tree record run 11 reworks (`runs/record_run11.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 0.414% on VSS and VDD (`build/signoff/dre_lane_r3w3`, within its share); record 0.501% on VSS and 0.464% on VDD (record run 12, `build/signoff/dre_record_r12e3`; 0.84% in record run 9); the top from the planned bumps (`signoff/dre_top.toml`, 60 a rail), early estimate on the partitions' placed views with each partition's power at one node: VSS 11.73%, VDD 12.32% against 2.5% with pdngen's grid, whose M8 straps stop at every partition's halo (`build/signoff/dre_top_early_ir2`); with M8 straps drawn over the partitions (`flow/scripts/pdn_top_m8.tcl`, commit ad8a77f) VSS 4.69%, VDD 3.58% at the lanes' power nodes and 2.50%, 2.33% at the top's own cells (`build/signoff/dre_top_early_ir_m8b`, `runs/record_run12.rst`); with every M9 strap as an ideal source instead, VSS 1.44%, VDD 1.66% (top run 19, `build/signoff/dre_top_r19`); estimates, since the banks have a typical view only | missed at the top from the bumps (estimate), and the record's share |
| idle power | at most 15% of load | 2.54% of the load's standard-cell power on lane run 3, record run 9 and top run 19 (`make check-idle-power`, typical corner, banks left out, `runs/top_run19.rst`) | met |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records under `runs/`
(table in `runs/runs.rst`). Whole sign-off runs after the ECO rounds: the lane
(`build/signoff/dre_lane_r3w3`, PASS), revision B's lane (`build/signoff/dre_lane_revb_i`,
PASS), the record (`build/signoff/dre_record_r12e3`, record run 12) and the top
(`build/signoff/dre_top_r19`, top run 19). The project's own checks (`make check-scripts`)
last ran on lane run 3, record run 9 and top run 19 (`runs/top_run19.rst`): four-state, scan
shift, area and idle power pass; the flat clock tree (951.3 ps and 185.3 ps at SS) and flat
timing (setup -59.0 ps at a lane's FIFO input, `runs/flat_timing.rst`) fail and are listed.
On record run 12 only the record's own area and scan shift checks have run
(`runs/record_run12.rst`).

## Use

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    .ci/run                      # the test command: make ci (about 30 minutes on 4 threads)
    make ci                      # bench, coverage, mutants, lane placement, early sign-off, floorplan check
    make place-dre_lane          # one level to one stage (synth, floorplan, place, cts, route, eco, final)
    make signoff                 # every level to GDS, signoff run at each, then the own checks
    make check-scripts           # the project's own checks on the final layouts
    make revb                    # revision B (1.0 GHz) of both partitions: swap ECO on revision A, to GDS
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
