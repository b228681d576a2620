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
