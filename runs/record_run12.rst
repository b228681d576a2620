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
with SLVT loaded. Its result and the record's sign-off run are not recorded
here yet.

The round (``5_5_eco2``) read setup -90.9 ps (TNS -1,847.7 ps), hold
+4.2 ps and no slew miss on round 1's routed extraction, so round 1's new
wires cost about 37 ps beside its estimate. It moved 4 clock gates and 87
cells from LVT to SLVT; setup then read -28.1 ps (TNS -155.4 ps, 12 paths),
with no cell left to swap on them. The finishing stage's report
(``6_finish.rpt``, ``make final-dre_record``) gives the same -28.1 ps. The
record's views were not written and its full sign-off run has not run.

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
check had not ended when this record was written.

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
