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

**Status: the lane is signed off at 962 MHz and revision B's lane at 1.0 GHz. The record and the top are not signed off. The last finished top, top run 19 (flow of ae96ff4), is built on record run 9 (flow of 4f37ecd), whose RTL is from before commit 90eb760, so that layout still has both record faults that 90eb760 mends: a record that runs past its block's end is sent as a packet and breaks the next block's packets, and a frame cut by a core reset is closed twice when the MAC returns in the 4th cycle after the reset. The last finished record, record run 12 (flow of 1ef707e), carries the mends, meets setup (+5.3 ps) and hold (+4.7 ps) and passes 24 checks, but misses its port skew (118.2 ps against 52) and its IR share (0.501% on VSS against 0.5%). Record run 13 (flow of 4a1f398) balances the port registers at the tree stage and stands its bank buffers on VSS straps; at global routing its port registers stand within 48.6 ps of the mean (placement's estimate). Its detailed routing reached 17 violations after 20 passes and did not finish; it has no routed database, no ECO round and no sign-off run. From the planned bumps the top misses its 2.5% IR share in an early estimate: 4.69% with the M8 straps now drawn over the partitions, 12.32% without.**
The RTL, the testbench, the reference model and the constraints are complete at full size,
and the RTL and the outline were frozen at commit 0bbebed (`doc/specification.rst`, "RTL
freeze"); the record's RTL changed once since, at 90eb760, for two faults that bench cases
found. Every level is routed to GDS and repaired by ECO rounds after detailed routing
(`runs/eco_round1.rst`, `runs/eco_round2.rst`). The figures below come from the flow of
commit a1b3735 for the lane, f588e1c for revision B, ae96ff4 for the top (on record run 9,
flow of 4f37ecd) and 1ef707e for the record (record run 12 with its three ECO rounds); the
top's early IR estimates come from 701a767 and, with the M8 straps, ad8a77f. Record run 13's
figures, at global routing, come from 4a1f398. Record run 12's third ECO round
(`ECO_LATE_ROUND`, the word 5 registers clocked later) runs at commit 1ef707e; the record
has left it since, and its script and settings stay in the tree.

- The lane, lane run 3 with ECO rounds 1 and 2 (`build/signoff/dre_lane_r3w3`): **SIGNOFF
  PASS**, 28 checks. The first round with wires split the lane's 7 slow leaves, clocked
  `drain_valid` one stage earlier and added slew and hold buffers; the second round, from the
  first one's routed database, mended what the new wires had cost. Setup +5.5 ps, hold
  +5.5 ps, worst slew 302.7 ps, clock-pin slew and port skew (51.17 ps against 51.975) pass,
  ir 0.414% against 0.5%, and drc, lvs, equiv and mutants pass.
- Revision B's lane at 1.0 GHz (`make revb`, `build/signoff/dre_lane_revb_i`, flow of commit
  f588e1c): **SIGNOFF PASS**, 29 checks. The round moves the two clock buffers of revision A's
  latest port leaf one threshold faster, in place, and 1,714 cells for setup (about 3.0%);
  SLVT is 452 of 66,019 cells (0.7%), and no cell or wire moved. Setup +5.1 ps and hold
  +5.5 ps at 1.0 GHz, port skew 45.70 ps against 50.0 (51.17 before), ir 0.430%; frozen
  passes with the two buffers excepted by name (`runs/revb.rst`). The record's revision B
  (`signoff/dre_record_revb.toml`, its own SDC and flow variant) is written and is built by
  `make revb`, but has no sign-off run, since its revision A is not routed; the top has no
  revision B round yet.
- The record partition, record run 12 with ECO rounds 1 to 3 (`build/signoff/dre_record_r12e3`,
  `runs/record_run12.rst`, RTL of 90eb760, flow of commit 1ef707e): SIGNOFF FAIL as run, since
  its `dre_record:slack` pending row no longer had anything to cover; the row is removed, and a
  run of the slack check alone then passes (`build/signoff/dre_record_r12e3_slack`). 24 checks pass, among them slack (setup +5.3 ps at SS, hold +4.7 ps
  at FF), electrical, drc, lvs, equiv, gatesim, routing and mutants, and the clock-pin slew
  (55.3 ps against 60). Open are port skew (118.2 ps against 51.975, 1,014 of 9,459 port
  registers over at SS) and IR drop on VSS (0.501% against 0.5%; VDD 0.464%), an estimate since
  the banks have a typical view only. Record run 9, on the RTL before the mends
  (`build/signoff/dre_record_r9e`), had missed setup (-5.7 ps), hold (-25.6 ps), slew, clock-pin
  slew and IR (0.84%).
- Record run 13 (`runs/record_run13.rst`, RTL of 90eb760, flow of commit 4a1f398): laid out
  from synthesis, since record run 12's databases were not in this machine's build cache. At
  the tree stage each synthesized gate, and each leaf of the root gate's tree, is brought to
  one level of clock arrival by delay chains at its clock input or by a nearer, earlier feed
  (`clock_util::balance_ports`): the port registers, from 41.7 ps before the mean to 119.9 ps
  after it, stand from 14.5 to 48.6 ps after it at global routing, against 51.975 ps (estimates
  with placement's parasitics). Each bank buffer stands on a VSS M5 strap. Global routing has no
  overflow and reads setup -32.9 ps (record run 12: -50.2 ps), at the copied row gates' enables
  from `drain_valid`.
  Detailed routing at 14 threads reached 17 violations after 20 passes (3 h 55 min) and did not
  finish, so there is no routed database, ECO round, view or sign-off run.
- The top, top run 19 (`build/signoff/dre_top_r19`, `runs/top_run19.rst`): the top again
  from its floorplan on the lane's final abstract, with ECO rounds 1 and 2 with wires and a
  third round of threshold swaps alone. **SIGNOFF OPEN**, 28 checks pass, `levels` open on
  the record alone. `macros` passes now; setup +14.4 ps, hold +7.7 ps, worst slew 306.5 ps,
  port skew 50.02 ps against 51.975, clock-pin slew 45.5 ps, static drop 1.44% (VSS) and
  1.66% (VDD) against 2.5% with each partition's recorded power and every M9 strap as an ideal
  source (from the planned bumps, an early top estimates 11.73% and 12.32%; `runs/record_run12.rst`), drc (327 of 1,632 windows),
  lvs, equiv, gatesim and mutants pass. It is built on record run 9.
- Record run 11 (`runs/record_run11.rst`, flow of commit 52f3d4f for variant `r11s`): the
  record's twelve row gates each clocked 597 registers over the strip's height; each
  synthesized gate is now copied for each 60 um group of its registers (150 copies), and the
  leaves are split as in the lane. At the tree stage the latest port register comes 38 to 40 ps
  after the mean (70 ps in record run 9) and one clock pin exceeds 60 ps at SS (1,106 before).
  Variant `r11m` (with the banks' own M5 straps) routed globally without overflow, but its
  detailed routing at 12 threads ended at its bound of 40 passes with 4 violations (5 h 19
  min), all on the root wires of copied gates, so record run 11 has no clean routed database
  and no sign-off run. The row gates' copies and their root buffers stood together there (up
  to 51 within 3 um): the copies now take slots of their own, held through the tree, with each
  root buffer beside its gate (variant `r11s`: at most 12 within 3 um, global route without
  overflow, setup -6.3 ps). `r11s` has not been routed in detail. A partial sign-off run on
  `r11m` after its swap round (`build/signoff/dre_record_r11m_timing`): electrical and ir pass
  (0.50% and 0.38%), setup -39.0 ps from `drain_valid` to a copied gate's enable, hold -8.1
  ps at a release bank's write address, routing fails on the 4 violations.
  Variant `r11s` has since routed clean in 22 passes (3 h 3 min at 12 threads). `drain_valid`
  now keeps 380 ps outside the record, since it enables the row gates' early-clocked copies, and
  clock gates whose enables miss move to LVT in the ECO round. The round's wires (31 hold
  buffers) were not routed: their detailed routing stopped three times on DRT-1231. `r11t`
  (the round's swaps alone on `r11s`) is finished but has no sign-off run. Idle power on top
  run 19: 2.54% (`runs/top_run19.rst`).
- Record run 12 (`runs/record_run12.rst`): laid out from synthesis with hold at the banks'
  inputs repaired after global routing; detailed routing clean after 20 passes, and ECO round 1
  (955 swaps, 18 hold buffers) routed clean, leaving -53.6 ps on 38 endpoints, all from
  `drain_data` into the `u_input.word_bad` registers, which their row gates clock 114 ps before
  the registers' mean. Round 2, SLVT swaps alone (`ECO_SLVT_ROUND`, 4 clock gates and 87 cells),
  took the routed setup to -28.1 ps on the twelve registers of word 5 (sign-off: -27.6 ps,
  `build/signoff/dre_record_r12_timing`). Round 3 (`ECO_LATE_ROUND`) clocks those twelve
  registers through two RVT buffers of their own, about 40 ps later, with 13 hold buffers for
  their scan inputs; it routed clean in 10 passes, and the finished record reads +5.3 ps.

The bench, coverage and mutant figures come from the RTL of commit 8e1fcd7 (`signoff run signoff/dre_top.toml --only lock,design,bench,coverage,mutants --out build/func/top`); the layout figures come from the RTL of commit 0bbebed, which differs only in the record.

| target | specification | measured | state |
|---|---|---|---|
| decoded bytes per 1,000 cycles | at least 56,000 | 58,189 (bench `+test=workload`, `build/func/top`) | met |
| lane rate | 14 to 16 B per cycle | 14.4 to 14.7 per lane (same run) | met |
| testbench | every run passes | 12 of 12 runs pass (`build/func/top`, RTL of 8e1fcd7) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`build/func/top`); two survivors listed in `doc/testbench.rst` | met |
| coverage | lines and branches at least 90% each (`coverage` check) | lines 100% (1,713 of 1,713), branches 99.72% (718 of 720) (`build/func/top`); each partition above 90% at its own level (RTL of 0bbebed) | met |
| four-state reset check | no unknown control output | none in 786 cycles (`make check-fourstate`) | met |
| lane, routed, signoff | SIGNOFF PASS | lane run 3 with ECO rounds 1 and 2: SIGNOFF PASS, 28 checks (setup +5.5 ps, hold +5.5 ps, drc, lvs, equiv, ir 0.414% among them) (`build/signoff/dre_lane_r3w3`, `runs/eco_round2.rst`) | met |
| record, routed, signoff | SIGNOFF PASS | record run 12 with ECO rounds 1 to 3 on the mended RTL (90eb760): SIGNOFF FAIL as run on its stale `dre_record:slack` row, now removed; 24 checks pass (slack +5.3 ps and +4.7 ps, electrical, drc, lvs, equiv, gatesim, routing, mutants among them); open are port skew 118.2 ps against 52 and IR 0.501% on VSS against 0.5% (`build/signoff/dre_record_r12e3`, `runs/record_run12.rst`); record run 13, with the port registers balanced at the tree stage, did not finish detailed routing (17 violations after 20 passes) and has no sign-off run (`runs/record_run13.rst`) | open |
| top, routed | SIGNOFF PASS | top run 19 with ECO rounds 1 to 3, on record run 9: SIGNOFF OPEN, 28 checks pass (macros, drc, lvs, equiv, slack +14.4 ps and +7.7 ps, electrical, clocks, ir with every M9 strap as a source among them); `levels` open on the record (`build/signoff/dre_top_r19`, `runs/top_run19.rst`); no top is built on record run 12 or 13 or with the M8 straps over the partitions, so the last finished top holds the record's RTL from before 90eb760, with both faults that it mends | open |
| 1.0 GHz (revision B) | signed off | lane: SIGNOFF PASS, 29 checks (`make revb`, `build/signoff/dre_lane_revb_i`, `runs/revb.rst`): 2 clock buffers and 1,714 cells swapped, no wire changed, setup +5.1 ps and hold +5.5 ps, port skew 45.70 ps against 50.0; the record's configuration written, not run; the top not started | open, the record and the top |
| cells | about 126,000 | lane 61,917, record 46,059, top 15,607 at synthesis: about 309,700 | open, about 2.5 times the plan |
| SRAM macros | 76 | 76 in the RTL, all placed (16 per lane, 12 in the record) | met |
| utilization | 50% lanes, 54% record | 49.9% lane, 55.6% record at placement (`runs/own_checks.rst`) | met |
| SLVT share | at most 32% | by level as delivered: lane 0.0% (lane run 3, `make check-area` in `runs/top_run19.rst`), record 0.1% (record run 12 with its SLVT round, `runs/record_run12.rst`; record run 9 in top run 19: 0.0%), top 0.0% (top run 19); revision B's lane 0.7% (452 of 66,019 placed cells, variant `revb`) | met |
| flops behind clock gates | at least 90% | 98.5% over all levels, 100% in the lane and in the record (`make check-area` on the routed levels, `runs/eco_round2.rst`) | met |
| clock skew and insertion | 100 ps, 595 ps | flat over every level (`make check-clock-tree` on lane run 3 with ECO rounds 1 and 2, record run 9 with round 1, top run 19 with rounds 1 to 3, `build/checks_work/r19`): insertion 951.3 ps and skew 185.3 ps at SS, 628.2 and 165.6 ps at FF; the latest flops are the record's `u_input.row_data` registers, whose tree record run 11 reworks (`runs/record_run11.rst`) | open |
| static IR drop | 3% in all, 0.5% a partition | lane 0.414% on VSS and VDD (`build/signoff/dre_lane_r3w3`, within its share); record 0.501% on VSS and 0.464% on VDD (record run 12, `build/signoff/dre_record_r12e3`; 0.84% in record run 9); the top from the planned bumps (`signoff/dre_top.toml`, 60 a rail), early estimate on the partitions' placed views with each partition's power at one node: VSS 11.73%, VDD 12.32% against 2.5% with pdngen's grid, whose M8 straps stop at every partition's halo (`build/signoff/dre_top_early_ir2`); with M8 straps drawn over the partitions (`flow/scripts/pdn_top_m8.tcl`, commit ad8a77f) VSS 4.69%, VDD 3.58% at the lanes' power nodes and 2.50%, 2.33% at the top's own cells (`build/signoff/dre_top_early_ir_m8b`, `runs/record_run12.rst`); with every M9 strap as an ideal source instead, VSS 1.44%, VDD 1.66% (top run 19, `build/signoff/dre_top_r19`); estimates, since the banks have a typical view only | missed at the top from the bumps (estimate), and the record's share |
| idle power | at most 15% of load | 2.56% of the load's standard-cell power on the routed levels (`make check-idle-power`, same databases, typical corner, banks left out, `runs/eco_round2.rst`) | met |
| outline | near 1.6:1 | 509.328 x 315.36 um, 1.615:1 | met |

What is open, and why, stands in `signoff/pending` and in the run records under `runs/`
(table in `runs/runs.rst`). Whole sign-off runs after the ECO rounds: the lane
(`build/signoff/dre_lane_r3w3`, PASS, within the recorded figures), revision B's lane
(`build/signoff/dre_lane_revb_h` with `--record`, then `build/signoff/dre_lane_revb_i`, PASS), the record (`build/signoff/dre_record_r12e3`, record run 12
with ECO rounds 1 to 3, with `--record`; before the mends `build/signoff/dre_record_r9e`) and the top (`build/signoff/dre_top_r19`, top run 19, with `--record`). The
project's own checks (`make check-scripts`) ran on the routed levels with top run 18
(`runs/eco_round2.rst`): four-state, scan shift, area and idle power pass. On top run 19,
four-state, scan shift and area pass again (`runs/top_run19.rst`), idle power was not run, and
the two that fail were run again: the flat clock tree (951.3 ps, 185.3 ps) and flat timing
(setup -59.0 ps at a lane's FIFO input, `runs/flat_timing.rst`), both listed. These runs of the own
checks precede record run 12; on it, only the record's own area and scan shift checks have run
(`runs/record_run12.rst`). None of the layouts named above is in this machine's build folder:
it holds record run 13 and lane run 4 (lane run 3's flow again), laid out from synthesis
(`runs/record_run13.rst`).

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
