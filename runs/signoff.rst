First sign-off runs
===================

Each level was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS with the committed flow, and then judged by
a whole ``signoff run``. This is the first pass, so every miss is listed with
its cause. Figures that rest on the banks' typical-only view are estimates.

Lane
----

``signoff run signoff/dre_lane.toml --out build/signoff/dre_lane``, on the
layout of ``build/flow/dre_lane`` (flow of commit 471b000 with the chain port
fix of 0ce91a3 not yet in its tree stage, RTL of 0bbebed). Detailed routing
ended with no violation after four iterations (35,952, 7,151, 5,480, 3, 0).
The run took 10 minutes.

.. image:: lane_routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (22)
     - lock, size, placement, design, grid, crossings, bench, macros, equiv,
       coverage, parasitics, corners, mutants, lvs, rtl, gatesim, drc, power,
       routing, exceptions, constrained, sdc
   * - not applicable
     - frozen, rebuilt, antenna, levels, goals, faults
   * - fail
     - structure, electrical, slack, clocks, ir; record has no row yet

From the report::

  fail unread_input: 64 unread inputs not listed under [[allow]]: in_keep[0] ...
  fail slew/func/SS: 192 pins over; worst _111132_/ENA 0.4234 ns (at most 0.32)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  fail setup/func/SS: -0.09106 ns, u_buffer.g_buffer[0].g_bank[0].u_bank.u_macro/rdata_out[4]
       to u_copy.recent[68]$_DFFE_PP_/D; 82 of 19938 endpoints miss, by 2.438 ns in all
  fail hold/func/FF: -0.006069 ns, drain_row[2]$_SDFFE_PP0P_/QN to
       u_buffer.g_buffer[1].g_bank[6].u_bank.u_macro/raddr_in[2]; 26 endpoints miss
  fail slew/func/TT: 151.17 ps (at most 60), ...write_enable$_SDFF_PP0_/CLK; 218 of 8774 pins over
  fail drop/VDD: 0.99357 % (at most 0.5), 6.95 mV at u_buffer.g_buffer[1].g_bank[0].u_bank.u_macro

A second whole run with ``--record`` (``build/signoff/dre_lane_2``, after the
``[[allow]]`` entry for ``in_keep``) passed structure, and wrote the lane's
figures to ``runs/signoff.csv``, which ``signoff run --record`` generates and
the record check compares against. It left ir, slack, clocks and electrical
open, as listed in ``signoff/pending``. Its verdict was FAIL only because the
pending rows for structure and record no longer failed; those rows have been
removed, and no run has been made since.

Causes, as far as the reports show them:

* ``in_keep`` is not read by design; the configuration now lists it under
  ``[[allow]]`` with its reason. Not run again since.
* The scan output ports were stitched to the chain ends after port buffering,
  so they have no buffer. The flow now moves a chain onto an existing port
  buffer (0ce91a3), but a port that had none still gets none.
* The slew misses are long routed nets. Global routing's estimate had setup at
  about -1 ps; the routed bank read nets took up to 172 ps of wire, and the
  flow repairs nothing after detailed routing. These belong to a repair round
  on the routed database.
* The clock-pin slew limit of 60 ps at the typical corner is missed on 218 of
  8,774 clock pins, on leaf nets that the tree builder loaded heavily.
* The lane's grid has M5 straps and M6 pins only, fed at its 22 pin shapes.
  Half of the 0.5% budget would need about twice the M6 pins, or straps on M6
  across the banks.

Record
------

``signoff run signoff/dre_record.toml --out build/signoff/dre_record``, on the
layout of ``build/flow/dre_record`` (placed again with the pin channels at
12:42, tree at 13:05, global routing without repair, RTL of 0bbebed).
Detailed routing took eleven iterations from 49,122 violations to none
(13,314, 11,494, 1,378, 466, 262, 166, 104, 55, then 1 and 0), and the run
took 21 minutes.

.. image:: record_routed.png
   :width: 150

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (18)
     - lock, size, placement, design, grid, crossings, bench, macros,
       coverage, parasitics, corners, lvs, mutants, drc, routing, exceptions,
       constrained, sdc
   * - not applicable
     - frozen, rebuilt, antenna, levels, goals, faults
   * - fail
     - equiv, rtl, gatesim, power, ir, structure, electrical, slack, clocks,
       record

From the report::

  fail macros: 1 of 1736 macro inputs differ from the synthesised netlist:
       u_release.g_bank[6].u_ram.u_macro/wdata_in[36]
  fail final/test=workload: ... MAC beat 2 (packet 1) differs ... first bad byte 52
  fail unread_input: 3 unread inputs: drain_bytes[0], drain_bytes[1], drain_bytes[2]
  fail slew/func/SS: 811 pins over; worst u_input.row_data[8][502]$_DFFE_PP_/SI 0.8994 ns
  fail setup/func/SS: -0.31118 ns, u_context.context_valid$_DFF_P_/QN to row_data[32]$_DFFE_PP_/D;
       1203 of 30132 endpoints miss
  fail hold/func/SS: -0.045668 ns, drain_data[168] to u_input.row_data[4][168]$_DFFE_PP_/D
  fail slew/func/TT: 510.95 ps (at most 60), u_input.row_data[9][177]$_DFFE_PP_/CLK; 1681 of 14537 pins over
  fail port_skew/func/SS/core_clk: 0.12697 ns (at most 0.051975); 3262 of 9460 port registers over

The final netlist is wrong: one write-data input of release bank 6 differs
from the synthesized netlist, and byte 52 of every MAC beat (bank 6, bit 36)
comes out wrong in every gate-level run, so power and IR, which run the
workload on that netlist, could not run either. The lane's layout, built
before commit 0ce91a3, passes equivalence. That commit let a chain stitched
again after the tree take over the buffer on its scan output port's net. A
buffer there that repair had put on the old chain end's functional net also
drives logic, and moving its input takes that logic's signal with it. The
flow now moves the chain onto such a buffer only where the buffer drives the
port alone. That mechanism was not traced to bank 6's pin in this run; the
record has not been built again since.

The other misses follow from the layout as it stands. Repair after global
routing was turned off, since it stopped the incremental route on congestion,
so setup is -311 ps and 811 pins miss the slew limit. The clock-pin slew and
port skew show long leaf wires in the strip, and the three low bits of
``drain_bytes`` are not read, by the design's count of whole words.
