Lane run 2: bank clocks fed from the tree's drivers
===================================================

Lane run 2 rebuilt the lane from lane run 1's placement (``3_place.odb``)
with a new hang for the banks' clocks, split clock leaves, port buffers on the
scan outputs and a slew margin, and routed it to GDS. Figures are at the slow
corner unless named otherwise. Figures that involve the banks rest on their
typical-only view and are estimates.

Cause
-----

In lane run 1 the failing paths were all bank reads into ``u_copy.recent``.
A script on the routed database (``6_final`` of lane run 1, its own
extraction) gave, for bank ``g_buffer[0].g_bank[0]``:

.. list-table::
   :header-rows: 1

   * - check
     - slack
   * - write setup at SS (``raddr_in[3]``)
     - +276.5 ps
   * - read setup at SS (to ``u_copy.recent[68]``)
     - -91.1 ps
   * - write hold at FF (``waddr_in[5]``)
     - +20.8 ps

The bank's clock reached it at 467.6 ps and the capturing register's at
394.0 ps. The banks were hung 40 ps ahead of the mean arrival at the
registers that write them, which came out between 13 ps behind and 41 ps
ahead at the tree stage. The registers that capture the read data are
clocked earlier than those that write, so the read paths lost the
difference. Each bank buffer also hung straight on a tree net, and the
routed wire from that net's driver gave the buffers 18 to 228 ps of input
slew (13 of 16 above 100 ps) and the banks arrivals of 415 to 521 ps.

Fix
---

``clock_util::hang_banks`` (``flow/scripts/clock_util.tcl``) takes two
options that only the lane sets (``flow/dre_lane/config.mk``):

- With ``BANK_CLOCK_FEED``, the lead counts from the earlier of the mean
  arrival at the writing registers and the earliest arrival at the registers
  that capture the read data. Each bank buffer is fed by a BUFx24 placed at
  the driver of its tree net, so the long wire hangs on the feed and not on
  the tree. The delay is measured from the tree net's driver, and a third
  pass corrects it.
- ``CLOCK_LEAF_REACH`` and ``CLOCK_LEAF_DIAMETER`` of 50 um split the
  lane's leaves as in the top: 13 leaf buffers were moved to their
  registers and 14 copies were added.

The scan outputs get a port buffer after the chains are stitched
(``pin_util::buffer_output_ports`` in ``flow/scripts/post_cts.tcl``), and
``SLEW_MARGIN`` is 25% at every level (``flow/common.mk``).

The feed buffer and its net first took one name. A Verilog module can't hold
both, so sign-off's netlist reader stopped on the first run. The net is now
named with the suffix ``_net`` (``clock_util::bank_feed``), and
``flow/scripts/final_prepare.tcl`` renames any net that shares an instance's
name. The first final report of lane run 2 read -16.8 ps; with the names
apart the same layout reads -57.0 ps. The difference lies on the feed nets,
whose parasitics were most likely lost under the shared name, so the first
figure is not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - lane run 1
     - lane run 2
   * - tree stage, banks ahead of their reference registers
     - -13.3 to +41.3 ps (of the writing registers)
     - +12.5 to +90.9 ps (of the earliest reading register, 436.6 ps)
   * - tree stage, setup after repair (40 ps margin)
     - +29.7 ps
     - +40.5 ps
   * - tree stage, hold buffers
     - 1,159
     - 829
   * - global route, slew repair
     - 254 nets, 350 buffers
     - 353 nets, 612 buffers
   * - global route, setup after repair
     - -41.1 ps, TNS -377.3 ps
     - -17.6 ps, TNS -24.9 ps
   * - detailed route, violations by pass
     - 35,952, 7,151, 5,480, 188, 4, 3, 3, 0 (1 h 41 min)
     - 34,393, 7,056, 5,433, 143, 6, 0 (1 h 23 min, 8 threads)
   * - final report, setup
     - -91.1 ps, TNS -2,438 ps, 82 endpoints
     - -57.0 ps, TNS -875 ps
   * - final report, slew and hold
     - 192 slew misses, 42 hold misses
     - 1 slew miss, 10 hold misses
   * - routed banks' clock arrival
     - 415 to 521 ps
     - 347 to 456 ps

Whole sign-off run with ``--record`` (``build/signoff/dre_lane_r2``) against
lane run 1's (``build/signoff/dre_lane_2``):

.. list-table::
   :header-rows: 1

   * - check
     - lane run 1
     - lane run 2
   * - slack, setup at SS
     - -91 ps, 82 endpoints, -2.44 ns
     - -57.0 ps, 59 endpoints, -0.87 ns
   * - slack, hold at FF
     - -6 ps, 26 endpoints
     - -6.0 ps, 3 endpoints (``g_buffer[0].g_bank[1]``, ``wdata_in[38]``)
   * - electrical, slew at SS
     - 192 pins, worst 423 ps
     - 1 pin, 333 ps (``_069535_/B``)
   * - clocks, clock-pin slew at TT
     - 218 of 8,774 pins, worst 151 ps
     - 54 of 8,774 pins, worst 75.5 ps
   * - ir
     - VSS 1.00%, VDD 0.99%
     - VSS 1.00%, VDD 0.99% (grid unchanged)
   * - checks passed
     - 22
     - 23

The verdict was SIGNOFF OPEN with ir, slack, clocks and electrical open;
lvs, drc, equiv, rtl, gatesim, crossings and power pass. The run wrote its
figures to ``runs/signoff.csv``.

Worst path in the final report (``reports/.../6_finish.rpt``): the bank's
clock passes the feed (27.6 ps) and then its own buffer, which takes 86.1 ps
on the feed's long wire, and the read data's first gate takes 211.8 ps on
the wire from the bank's pin.

::

   27.56  328.41 ^ bank_clock_feed_5/Y (BUFx24_ASAP7_75t_L)
   86.09  414.50 ^ bank_clock_buffer_5/Y (BUFx12_ASAP7_75t_L)
    6.32  420.82 ^ u_buffer.g_buffer[0].g_bank[5].u_bank.u_macro/rclk (fakeregfile_64x64)
  239.80  660.62 ^ u_buffer.g_buffer[0].g_bank[5].u_bank.u_macro/rdata_out[53] (fakeregfile_64x64)
  211.78  872.40 v _061884_/Y (NAND2x2_ASAP7_75t_L)
  ...
         -56.95   slack (VIOLATED)

The routed clock still comes out about 40 ps later at the banks than the
hang expected from placement parasitics: the feed's wire of 100 to 146 um is
slow at the bank buffer's input. A stronger bank buffer or a second feed
stage halfway would take the rest. The read data's first wire costs as much
as in lane run 1, and no repair after detailed routing was run.

.. figure:: lane_run2_routed.png

   Lane run 2, routed (``build/flow/dre_lane``): the sixteen banks (orange)
   and the lane's cells (blue).
