Top placement on placed partition views
=======================================

The top was synthesized and placed (``build/top_flow``, 6 to 8 threads) on views of
the placed partitions written from their ``3_place`` databases, one corner a
session: the lane of run ``build/parser_flow_final`` and the record partition
of run ``build/record_flow_w1``. The top's own logic synthesizes to 15,607
cells (2,093 um2), against 10,000 planned.

First run: unconstrained endpoints
----------------------------------

The flow's placement check stopped detailed placement::

    Error: detail_place.tcl, 42 place: unconstrained endpoints:
    Warning: There are 3 unconstrained endpoints.

The three endpoints were the first stages of the reset synchronizers
(``u_core_reset_sync``, ``u_reg_reset_sync``, ``u_register_reset_sync``). The
reset ports had a ``set_max_delay`` but no input delay, so the timer had no
start for them. Both ports now have input delays (``reg_rst_n`` with the
register port's 5 ns budget) and keep their bound of one ``core_clk`` period
beyond that.

Second run: the record partition's supply
-----------------------------------------

The same check then stopped on the power grid::

    [WARNING PSM-0039] Unconnected instance u_record/VDD at location (468.072um, 157.497um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The mesh reaches a partition's M6 supply pins by stacks from M9, and pdngen
builds no stack through M8 where the other net's M8 strap lies. The lanes'
VDD pins lie under the mesh's VDD straps on M8, at 2.913 um in each 10.8 um
period. The record strip stood at 4.32 um and its VDD pins fell between the M8
straps. The strip now stands at 6.48 um, two rows higher, and is 2.16 um
shorter (304.56 um) so that it stays inside the core; its pins then lie under
the straps of their own net as the lanes' do.

Third run: placed
-----------------

With the record strip's views from run ``build/record_flow_x1`` (the new
outline, 0 failing endpoints after detailed placement), the top passed the
flow's check::

    [INFO PSM-0040] All shapes on net VDD are connected.

The design area is 126,039 um2, 81% of the top's core, partitions included.

Timing
------

After detailed placement the top's paths were grouped by whether they touch a
partition pin (``build/top_flow``, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - failing endpoints
     - worst (ps)
   * - through a partition pin
     - 2,997
     - -7,052 (``scan_in[8]`` into ``u_record/scan_in[0]``)
   * - top only: expected sequence number and drain control
     - 55
     - -155
   * - top only: ``scan_out[10]`` in the functional mode
     - 1
     - -294
   * - top only: other
     - 38
     - -38 (a clock gate enable), the rest within -7

The partition paths are not meaningful yet. Views written before the clock
tree put a "macro clock tree delay" of about -6.4 ns on every partition
register, the delay of an unbuffered clock net with thousands of sinks. The
top's timing across the boundaries waits for views written after each
partition's clock tree.

The drain controller compares a lane's offered sequence number, which comes
across the die, with the expected one as a 32-bit signed difference and
decides in the same cycle. Chain 10 ends on a ``ctx_wdata`` flop far from the
``scan_out`` pins, which the functional mode times at the DMA port's 450 ps.
Both were open after this run.

Fourth run: the drain controller registered
-------------------------------------------

The drain controller now registers the compare results for lane E mod 4 and
decides from flops a cycle later (commit f43c9b0). The top placed again
(``build/top_flow2``) on the same views, and of its own paths only
``scan_out[10]`` still fails, at -294 ps; the 55 drain controller endpoints and
the 38 others pass. The chain's order is set by placement, and a chain end
next to its port is the fix still to make.
