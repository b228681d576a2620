Record run 12: the mended RTL, and hold at the banks before routing
====================================================================

Record run 12 lays the record partition out again from synthesis on the RTL of
commit 90eb760, which mends two faults that bench cases found: a packet that
ran past its block's end into the next block, and a cut frame's closing beat
offered twice after a core reset (:doc:`../doc/testbench`). The flow is record
run 11's variant ``r11s`` (copied clock gates in slots, the banks' own M5
straps), run from synthesis rather than from ``r11m``'s placement, with one
change after global routing. Figures are at the slow corner unless named
otherwise.

Hold at the banks
-----------------

In record run 11 the hold that global routing estimated at the release banks'
write addresses lost 16 to 18 ps in detailed routing (-5.9 ps at FF on
``r11s``'s routed extraction, -8.1 ps at sign-off on ``r11m``), and the ECO
round's 31 delay cells then stopped detailed routing three times on DRT-1231.
We first raised the hold margin of the whole record from 10 to 25 ps. The tree
stage then found 17,558 endpoints under the margin, scan inputs among the most,
and had placed 4,100 delay cells after 7,600 of them, against 1,927 cells at
10 ps in ``r11s``. The run was stopped there and the margin set back.

Instead, hold at the banks' inputs alone is repaired to 30 ps after global
routing (``flow/scripts/grt_bank_hold.tcl``). A hold uncertainty of 20 ps on
the banks' 24 clock pins makes the common 10 ps margin ask 30 ps there; it is
removed before the SDC is written, and the guides are written again.

.. code-block:: text

   grt_bank_hold: worst hold at the bank inputs -1.0 ps with 30 ps asked of 24 clock pins
   [INFO RSZ-0032] Inserted 105 hold buffers.
   grt_bank_hold: after repair 9.6 ps

The bank inputs thus keep 29.6 ps of hold at global routing, at FF.

The flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - record run 12
     - ``r11s``
   * - tree stage
     - 2,283 hold buffers; setup -39.0 ps
     - 1,927 hold buffers
   * - global route
     - no overflow; setup -50.2 ps (TNS -750.9 ps, 32 endpoints); hold +7.1 ps;
       383 hold buffers, then 105 at the banks
     - no overflow; setup -6.3 ps (from ``r11m``'s placement); 440 hold buffers
   * - cells
     - 62,048 after global routing
     -

The worst path at global routing runs from ``drain_data[142]``, with its 420 ps
budget and a 136 ps input slew, through the OR tree that forms
``u_input.bad[5]`` into ``u_input.word_bad[0][5]``: 428 ps from the pin, of
which the two five-input ORs take 145 ps. Setup repair stopped there
(RSZ-0062).

Detailed routing
----------------

Detailed routing ran from the global route at 12 threads, alone on the
machine, with the flow of commit 84b8ff4. It ended clean after 20 passes in
3 h 48 min (peak 27.4 GB, ``build/logs/record_r12_route2.log``):

.. code-block:: text

   passes 0-9:   53083 16147 14628 3285 1698 1191 895 809 671 423
   passes 10-19: 148 51 20 16 16 16 2 2 2 0

ECO round 1
-----------

The round (``make eco-dre_record NUM_CORES=12``, flow of commit 3b994b1,
neighbours opened 2.16 um and one row about each changed cell) reads the routed
extraction and the record's own SDC:

- before the round: setup -97.5 ps (TNS -8,286 ps), hold -7.5 ps, 5 slew
  misses;
- 9 copied clock gates whose enables had under 5 ps moved to LVT; 955 cells
  one threshold faster for setup and 3 slower for hold;
- repairs: 8 drivers resized and 3 buffers for slew, 9 cells resized for
  setup, which stopped at -53.6 ps on 38 endpoints (RSZ-0062), and 18 hold
  buffers, after which hold read +5.0 ps;
- 36 cells changed, 1,043 nets opened for routing.

Every path left is ``drain_data`` into the ``u_input.word_bad`` registers.
On the worst, from ``drain_data[142]`` into ``u_input.word_bad[0][5]``
(``report_checks`` on the routed extraction before the round), the input's
budget counts from the registers' mean clock arrival, 467.9 ps, and the row
gate clocks the register at 353.6 ps, 114.3 ps earlier. The header check's
logic (an OR4, two OR5s, an AO21 and three buffers) takes 452 ps from the
port, all of it in LVT cells before the round.

The round's first routing session stopped on DRT-1231 in its third pass (at
the scan inputs of ``u_release.skid_data[173]`` and ``mac_tdata[306]``,
beside changed cells); the script opened those cells' 8 nets, and the second
session ended clean after 15 passes in 2 h 35 min at 12 threads (peak
27.8 GB), beside a four-thread top session for part of the time:

.. code-block:: text

   passes 0-14:  10398 2992 2605 510 251 176 144 127 116 78 45 24 18 18 0

ECO round 2: SLVT swaps
-----------------------

SLVT is kept out of revision A's flow and left to the ECO rounds
(``flow/common.mk``); the specification allows it where timing needs it, up
to 32% of a level's cells. The record now takes a second round of threshold
swaps alone with SLVT loaded (``ECO_SLVT_ROUND`` in the ``Makefile``), on
round 1's routed database and its own extraction, and is finished and viewed
with SLVT loaded.

The round (``5_5_eco2``) read setup -90.9 ps (TNS -1,847.7 ps), hold
+4.2 ps and no slew miss on round 1's routed extraction, so round 1's new
wires cost about 37 ps beside its estimate. It moved 4 clock gates and 87
cells from LVT to SLVT; setup then read -28.1 ps (TNS -155.4 ps, 12 paths),
with no cell left to swap on them. The finishing stage's report
(``6_finish.rpt``, ``make final-dre_record``) gives the same -28.1 ps.

A run of the sign-off's slack, electrical and clocks checks alone
(``signoff run signoff/dre_record.toml --only slack,electrical,clocks --out
build/signoff/dre_record_r12_timing``) on the finished record read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row dre_record:electrical: remove the row
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.027567 ns (at least 0), drain_data[142] to
         u_input.word_bad[5][5]$_DFFE_PP_/D; 12 of 30272 endpoints miss, by 0.1488 ns in all

Hold is met at every corner (+4.2 ps at FF), and no pin exceeds the slew or
capacitance limits, so the record's electrical row is removed. The clocks
check passed the clock-pin slew (53.8 ps at TT) and missed port skew (118.2 ps
at SS against 52).

ECO round 3: later clocks for the word 5 registers
--------------------------------------------------

The twelve paths left after round 2 end at ``u_input.word_bad[0..11][5]``, one
register per row, all from ``drain_data[142]`` through one OR tree. Each row's
gate (an RVT ICGx1 with two levels of BUFx12) clocks about 75 registers of its
row: the row's ``word_bad`` and ``word_end`` bits, ``rows_words``,
``row_last`` and a few ``row_data`` bits. In an STA session on round 2's
sign-off extraction (``build/signoff/dre_record_r12_timing``), the paths from
every ``word_bad`` register keep 130 ps of setup at SS, their functional hold
from ``drain_data`` keeps 150 ps, and their scan inputs keep 30 ps of hold at
SS. One RVT BUFx2 in front of each of the twelve clock pins gave 20 ps and left
-10 ps; two gave +10 ps at SS and took the scan inputs' hold to -20 ps at SS and
at FF.

So a third round with wires on round 2's routed database
(``ECO_LATE_ROUND``, ``ECO_LATE_REGISTERS_5_6_eco3`` in
``flow/dre_record/config.mk``) clocks each of the twelve registers through two
RVT BUFx2 of its own, placed at the register, and then repairs as round 1
does. It read setup -27.8 ps (TNS -151.2 ps) and hold +4.2 ps before its
changes; with the 24 buffers in, repair_timing found no setup path under its
5 ps margin, added one buffer for slew and 13 hold buffers (the twelve scan
inputs among them), and opened 552 nets: 38 changed cells, 27 reconnected
registers and 636 cells beside them. Its routing ended clean after 10 passes
in 2 h 31 min at 12 threads (peak 27.4 GB), with other sessions beside it part
of the time:

.. code-block:: text

   passes 0-9:   4539 1507 1322 138 67 44 33 32 32 0

The finished record and its sign-off run
----------------------------------------

``make abstract-dre_record`` finished round 3's database and wrote its views,
one corner a session. The finishing report (``6_finish.rpt``) reads setup
+5.3 ps. The sign-off run (``signoff run signoff/dre_record.toml -j 10
--record --out build/signoff/dre_record_r12e3``, about 25 min):

.. code-block:: text

   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row dre_record:slack: remove the row
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 0.50114 % (at most 0.5), 3.51 mV at bank_clock_buffer_10 (58.482, 233.28)
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.11823 ns (at most 0.051975),
         u_context.flow_valid[125]$_SDFFE_PP0P_/CLK at 0.5545, mean 0.4363; 1014 of 9459 port registers over
   SIGNOFF FAIL dre_record (not signed off): 24 passed; failed: slack; open: ir, clocks

Setup is +5.3 ps at SS (``column_select[74]`` to ``beat_data[291]``), hold
+4.7 ps at FF (``drain_data[8]`` to ``u_input.word_end[5][70]``), VDD's drop
0.464%, the clock-pin slew 55.3 ps at TT, and the record's power 84.53 mW.
equiv, lvs, drc, routing, gatesim, mutants, electrical and the rest pass. The
``dre_record:slack`` row is removed from ``signoff/pending``, and a run of the
slack check alone then passes (``build/signoff/dre_record_r12e3_slack``). The
port skew and the VSS drop, 0.0011 points over the record's share, stay open;
neither has been worked on in this layout.

The record's own area and scan shift checks ran on the finished record
(``make check-area-dre_record check-scan-dre_record
CHECK_WORK=build/checks_work/r12e3``):

.. code-block:: text

   CHECK area_dre_record PASS utilization 55.8% placed, SLVT 0.1%, gated flops 100.0% of this level
   CHECK scan_shift_dre_record PASS 2 chains, longest 7269 flops, every bit out after the chain length

The flat checks (four-state, flat timing, clock tree, idle power) need the
top and have not run on this record.

The top's IR drop from the planned bumps: an early estimate
-----------------------------------------------------------

No top layout exists on this machine, so the top was placed and clocked on
the partitions' views from their placed databases (``make views-dre_lane
views-dre_record``), routed globally with congestion allowed (957 edges over,
at the record's strip) and in detail for 5 passes (507 violations left), and
only ``power`` and ``ir`` were run, from a copy of ``signoff/dre_top.toml``
with the database pointed there, the partitions' GDS entries left out and
``power.macro_mw`` set to each partition's recorded power (lane 99.6565 mW,
record 82.15 mW, ``runs/signoff.csv``), since their sign-off runs are not on
this machine. Both rails were fed at the 900 points of the bump model.

.. code-block:: text

   power: 497.46 mW
   drop/VSS: 11.727 % (at most 2.5), 82.1 mV at u_lane3 (321.192, 66.987)
   drop/VDD: 12.323 % (at most 2.5), 86.3 mV at _22508_ (506.601, 189.27)

The report lists one node per partition for its whole power: lanes 0 to 3
read 10.2 to 11.7% on VSS and 2.7 to 5.9% on VDD there, the record 4.3% and
1.0%. Of the top's own cells, 2,723 VDD and 2,777 VSS nodes over 2.5% lie in
the rows east of the record's strip (x from 500 um), and few elsewhere. With
the partitions' power left out (16.7 mW, the top's cells alone) the same rows
read 11.96% on VDD and 5.01% on VSS: the last VDD bumps stand at x = 473.5 um
and the last VSS bumps at 500.9 um, and those rows are fed from them through
the mesh alone. These figures are estimates (early views, an overflowed and
partly routed top, a partition's power taken at one node, typical-only bank
models), but both point the same way: with the planned bumps the top does not
meet its 2.5%, in the east rows even without the partitions' load.

M8 straps over the partitions
-----------------------------

The voltage map of that run (``ir/VDD.voltage.csv``) shows why. The record
strip spans the core from y = 6.48 to 311.04 um, and east of it lie only about
3 um of rows. pdngen cuts the core grid's M8 straps at every partition's halo,
so over the partitions and in those rows the M9 straps of a net are joined
only at the die's south and north ends, by two 0.2 um M8 wires, and the VDD M9
straps east of the last VDD bump column (x = 473.5 um) reach no bump. The
top's cells there drew their current along those wires. Over the lanes, the
M9 straps between two bump columns had no cross-link either, and a lane's
current reached the bumps through its own M6 grid.

``flow/scripts/pdn_top_m8.tcl`` (the top's ``POST_PDN_TCL``) now draws M8
straps over each partition after pdngen, 1.6 um wide every 5.4 um, VSS and VDD
in turn, each placed at the first spot of its slot that clears every M8 shape
and via of the other net by 0.12 um (pdngen itself builds no M6 to M9 stack
through a layer that the partitions' grid uses for straps: a trial with M8
straps in that grid left the lanes' or the record's pins unconnected at each
of the six offsets tried, in a floorplan session on the early top). Each strap
has a via to every 0.544 um M9 strap of its net that it crosses. Over the
record they run on to the core's edge and stack down to the M5 pair of the
rows east of the strip. Sourced in an OpenROAD session on the early top's
routed database (top signals stop at M7), the script drew 77 VSS and 72 VDD straps, with 3,393 and 3,140 vias and
29 and 28 stacks to M5, and the same ``power`` and ``ir`` run read
(``build/signoff/dre_top_early_ir_m8b``):

.. code-block:: text

   drop/VSS: 4.6939 % (at most 2.5), 32.9 mV at u_lane2 (107.784, 66.987)
   drop/VDD: 3.5823 % (at most 2.5), 25.1 mV at u_lane0 (107.784, 248.757)

.. list-table:: worst drop, % of 0.7 V
   :header-rows: 1

   * - nodes
     - without the straps, VSS / VDD
     - with them, VSS / VDD
   * - the top's own cells
     - 6.38 / 12.32
     - 2.50 / 2.33
   * - a lane's power node (lanes 0 to 3)
     - 10.18 to 11.73 / 2.71 to 5.88
     - 4.19 to 4.69 / 2.45 to 3.58
   * - the record's power node
     - 4.33 / 1.04
     - 1.67 / 0.90

The top's cells now meet 2.5% but for 4 VSS nodes at 2.50% near the west
end of the corridor; what is left over 2.5% is at the single nodes where the
check draws each lane's 99.7 mW. The top still misses its 2.5% share on this
estimate, by 2.2 points on VSS. The figures rest on the same early top, an
overflowed and partly routed layout, and on typical-only bank models.

The finished layout (``runs/record_run12_routed.png``, drawn by
``scripts/layout_picture.py`` from ``6_final.def``):

.. image:: record_run12_routed.png
   :width: 200
