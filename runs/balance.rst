Record run 8 and top runs 8 and 9
=================================

This pass opened the record's context column where the west pins enter,
balanced the partitions' clocks at the top, and placed the top's core reset
synchronizer near its loads. Figures are from the flow's logs and reports at
the slow corner unless a sign-off run is named. Figures that involve the
banks rest on their typical-only view and are estimates.

Record run 8: the context column opened at the corridor
-------------------------------------------------------

In record run 7 the four context quarters stood as one column, 134.4 um tall,
right behind the west strip and centred on the corridor line, so every wire
from the 1,120 west pins had to cross the column on M6 or run along the strip
to its ends, and detailed routing stopped at 12,775 violations
(:doc:`routing`). The quarters now stand two below and two above the corridor
line with a gap between the pairs (``RECORD_CONTEXT_GAP``,
``flow/scripts/macros_dre_record.tcl``), through which the drained rows and the
context port run straight in on M2 to M6. The west pins did not move: their
places in record runs 7 and 8 are the same to the nanometre, so the top's
floorplan stands.

Three tries ran side by side from the same synthesis
(``build/flow/dre_record``, variants ``ctxa``, ``ctxb``, ``ctxc``), judged at
global route:

.. list-table::
   :header-rows: 1

   * - try
     - after the tree (40 ps margin counted)
     - global route
   * - a: gap 86.4 um, west strip 10.8 um
     - setup -30.2 ps, hold +0.7 ps after 3 hold buffers
     - 69 gcells of overflow at a 10% layer reduction (M3 20, M5 43), all at
       x 0 to 20 um, y 190 to 200 um: the lower corner of the upper quarters
   * - b: gap 86.4 um, west strip 5.4 um
     - setup +35.6 ps, hold +8.7 ps
     - 47 gcells at 10% at the same corner; none at 5%, where the stage's
       repair ended at setup +9.0 ps and hold +10.0 ps (margin not counted)
   * - c: gap 97.2 um, west strip 5.4 um
     - setup +22.1 ps, hold +6.8 ps
     - none at 10%; setup -7.9 ps after the stage's repair

The narrower strip moves the column 5.4 um west and widens the logic between
the two macro columns, which gave try b the better timing. Try b went on to
detailed routing at 5% (now the committed setting) before try c had finished
its global route; try c is kept as the next step if b does not converge. The
wire length grew from 431 to 484 mm of half-perimeter at global placement
(try b against run 7), since the outer quarters now stand up to 40 um further
from the corridor line.

Detailed routing of try b (8 threads, 21 GB, 26 GB at most):

.. list-table::
   :header-rows: 1

   * - pass
     - record run 5
     - record run 7
     - record run 8 (try b)
   * - 0
     - 49,122
     - 69,149
     - 49,482
   * - 1
     - 13,314
     - 31,661
     - 16,258
   * - 2
     - 11,494
     - 30,184
     - 14,795
   * - 3
     - 1,378
     - 16,392
     - 3,604
   * - 4
     - 466
     - 14,046
     - 2,116
   * - 5
     - 262
     - 13,134
     - 1,765
   * - 6
     - 166
     - 12,775
     - 1,484
   * - 7
     - 104
     - stopped
     - 1,280

Record run 8 went on: 1,081, 948, 390, 185, 148, 117, 104, 98, 86, 86, 66, 61,
59, 54, 52, four passes at 51, 22, 21, 21, 20, 20, and 8 after passes 32 to 34,
four hours and 35 minutes in, with the later passes taking 5 to 11 minutes each
on few threads. It was stopped there, at the session's end, without a routed
database.

The violations crowd at x 20 to 50 um, y 180 to 220 um, east of the upper
quarters' lower corner, where the context pipeline's logic meets the quarters'
pins (1,765 in the pass-5 report: M3 800, M4 306, M2 279; end-of-line
keep-outs 628, shorts 550). That is the corner where global routing at 10%
showed its overflow in tries a and b. In the pass-15 report the 98 left lie at
x 20 to 40 um, y 190 to 205 um, 71 of them on M3 and 61 of them against the
supply nets' shapes (metal spacing 59, shorts 21). Try c, whose gap reaches
5.4 um further on each side and which routed globally without overflow at 10%,
is the next floorplan to route.

Top run 8: the partitions held back to the record
-------------------------------------------------

The top feeds every partition's clock pin from a trunk of its own and holds
its own registers back by a chain of buffers ahead of its tree
(``flow/scripts/clock_util.tcl``, ``feed_partitions``). Up to top run 7 the
chain aimed at the mean of the partitions, but the partitions themselves were
far apart: with the trunk's repeaters, each partition's registers arrived at

.. list-table::
   :header-rows: 1

   * - partition
     - registers' arrival (pin arrival plus the view's mean latency)
     - buffers added at its pin
   * - ``u_lane0``
     - 559.7 ps
     - 16
   * - ``u_lane2``
     - 590.9 ps
     - 14
   * - ``u_lane3``
     - 738.3 ps
     - 8
   * - ``u_lane1``
     - 772.5 ps
     - 7
   * - ``u_record``
     - 922.9 ps
     - 0

(top run 8, at the tree stage, on record run 8's clocked views). That spread
of 363 ps is what the MAC port and ``mac_tready`` misses of top run 7 came
from: the record's registers stood about 160 ps after the top's. Buffers at the
nearer partitions' pins now hold them back to the record, and the top's chain
then brings its own registers to the same time (12 buffers, mean 917 ps). At
the tree stage, hold at ``u_record/mac_tready`` went from -72.7 ps (top run 7)
to -12.0 ps. The price is insertion delay: every partition's registers now
arrive at about 930 ps, against the 595 ps planned, where the record's trunk
alone takes about 470 ps from the west clock port to the east edge.

The corridor's first and last rows, whose VSS rail meets vias only in the
channels, are taken out (``flow/scripts/macros_dre_top.tcl``); a placement
blockage over them was tried first and failed detailed placement's check on
the tap cells inside it.

At global route, top run 8 showed 0 overflow and setup -150.8 ps at
``u_record/core_rst``. The path ran from the core reset synchronizer's last
stage, placed at x 17 um beside its port on the west edge, into the record at
the east end: its clock arrived at 1,165 ps, 220 ps after the mean, at the end
of a 124 um branch of the tree's ungated part, and its data took 424 ps across
the die.

Top run 9: the reset synchronizer at its loads
----------------------------------------------

The synchronizer's three flops now have a region at the mean of the five
partitions' ``core_rst`` pins on the corridor line (x 252.6 to 263.4 um,
y 152.3 to 163.1 um), which serves global placement and is removed before
detailed placement (``flow/scripts/region_release.tcl``). Its box lies on the
site grid and the rows: an unaligned box left cells off their sites. The tree
builder then put a dummy load (CKINVDCx20) into the 3.24 um of rows east of
the record strip, where legalization found no room (DPL-0036), so the top's
tree is built without dummy loads.

At global route (0 overflow), with the partitions' clocked views:

.. list-table::
   :header-rows: 1

   * - endpoint
     - top run 8
     - top run 9
   * - ``u_record/core_rst``, setup
     - -150.8 ps
     - +49.6 ps
   * - ``mac_tdata[*]``, setup
     - not reported
     - +212.3 ps
   * - ``u_record/mac_tready``, hold
     - -6.8 ps
     - +9.0 ps
   * - worst setup
     - -150.8 ps (``u_record/core_rst``)
     - -153.7 ps (``u_drain_control.update_target[22]``)

Top run 9's worst path lies inside the top: from ``expected[3]``, whose clock
arrives at 1,034 ps, through 1,003 ps of logic into
``u_drain_control.update_target[22]``, whose gated clock arrives at 825 ps.
The tree's own spread among the top's registers (908 to 1,053 ps from the 5th
to the 95th percentile, outliers to 1,276 ps at global route of top run 8) is
now the top's largest timing term.

The reset input's bound of one period (``set_max_delay -ignore_clock_latency``)
had counted from the reference pin of the mean arrival, so it took in the
tree's 930 ps of insertion and read -110 ps at global route. The input delay of
``core_rst_n`` now counts from the clock's edge at the port
(``constraints/dre_top_func.sdc``).

Top run 9 routed
----------------

.. image:: top_run9_routed.png

Top run 9 after detailed routing (``build/flow/dre_top``, on record run 8's
clocked views and the routed lane's views): detailed routing reached no
violation after seven passes in 44 minutes at 5 threads (15.4 GB at most;
9,724, 1,395, 804, 15, 1, 1, 0). The flow's final report gives setup
-121.6 ps (TNS -1,265 ps) at ``u_drain_control.update_target[22]``. It has no
GDS yet, since the record's is not written.

A partial sign-off run on it (``signoff run signoff/dre_top.toml --only
parasitics,slack,clocks,electrical,sdc``, ``build/signoff/top_r9_timing``; the
partitions timed by their Liberty views, not flat, with record run 8's
clocked views), against top run 7's (``build/signoff/top_r7_timing``,
:doc:`routing`):

.. list-table::
   :header-rows: 1

   * - check
     - top run 7
     - top run 9
   * - parasitics, sdc
     - parasitics pass (sdc not run)
     - pass (3 of 3, 21 of 21)
   * - slack, setup at SS
     - -111.3 ps (``mac_tdata[9]``), then -55.7 ps into the record-side drain
       registers; 84 endpoints
     - -121.6 ps, from ``expected[3]`` to
       ``u_drain_control.update_target[22]``; 65 endpoints, -1.24 ns in all
   * - slack, hold at FF
     - -100.2 ps at ``mac_tready``; 186 endpoints, -2.2 ns in all
     - -11.2 ps, from ``record_data[439]`` to ``u_record/drain_data[439]``;
       30 endpoints, -0.12 ns in all
   * - clocks
     - pass (16 of 16)
     - fail (12 of 16): at SS 8 of 585 port registers beyond 52 ps of the
       mean (``u_dispatcher.port_dest[0]``, 98 ps), at TT 2; clock-pin slew
       over 60 ps on 18 of 4,117 pins at TT (worst 65.6 ps)
   * - electrical
     - fail: 128 pins over the slew limit at SS
     - fail: 261 pins over at SS (worst 515 ps), 24 at TT, 44 at FF

The MAC port and the record's inputs, which held back top run 7, now pass
setup, and hold at the record's inputs fell from -100.2 to -11.2 ps. The worst
paths are the top's own: in the sign-off run the clock reaches ``expected[3]``
at 942 ps and ``u_drain_control.update_target[22]`` at 773 ps at SS, 169 ps
apart. The port-register skew of
``u_dispatcher.port_dest`` is the same spread at the DMA port.

The flow's drop analysis of top run 9 still reads VDD 0.5% and VSS 21% (133
mV): the corridor's edge rows are gone, and the worst VSS drop now lies
wholly in the rows east of the record strip (x 506 to 508.2 um, every 20 um
of its height), where the MAC port buffers stand. That strip lies between the
record's halo and the core's edge, with no M5 strap of either net, so its
rails are fed only at their ends. The fix is a strap pair inside the strip, or
the port buffers in rows that have straps.

Top run 10: a strap pair east of the record strip
-------------------------------------------------

Top run 10 (``build/flow/dre_top``, variant ``r10``) is top run 9 with one more
pair of M5 straps in the middle of the rows east of the record strip
(``flow/scripts/pdn_top.tcl``; VSS at x 506.952 um, VDD at 507.144 um, over the
full height). Its tree and global route match top run 9's (setup -153.7 ps
after the stage's repair, hold +7.5 ps, no overflow), and detailed routing
reached no violation after five passes in 44 minutes (9,770, 1,465, 790, 24,
0). The flow's final report gives setup -122.6 ps (TNS -1,310 ps) and reads
VDD 0.5% and VSS 11.8% (74.3 mV, average 1.5 mV), against 21% (133 mV, average
3.4 mV) in top run 9. The worst VSS drop still lies in the rows east of the
record strip, now at their north end (x 506 um, y 310 um). Whether the new
straps reach the M8 mesh there has not been checked. Top run 10 has no
sign-off run.
