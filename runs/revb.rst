Revision B: port skew at 1.0 GHz
================================

Revision B's lane (1.0 GHz) had met setup and hold on the lane of ECO round 2
and failed port skew alone (:doc:`eco_round2`):

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.05117 ns (at most 0.05),
   u_fifo.entry_data[1][142]$_DFFE_PP_/CLK at 0.4527, mean 0.4015;
   3 of 4741 port registers over

The latest leaf
---------------

An STA session on revision A's final lane (``6_final.odb`` with sign-off's SS
extraction of ``build/signoff/dre_lane_r3w3``, a script in ``/tmp`` that is not
kept) listed the clock arrival of each FIFO register and of ``drain_valid``
with the net that clocks it. The 20 latest registers all hang on one leaf,
``clkbuf_leaf_3__057901__split_1_out``, which a split of lane run 3 had made,
fed through the repeater ``clkbuf_leaf_3__057901__feed_1_0``; both are
BUFx12 in LVT. The next leaf came 10.6 ps earlier. The three registers over
the limit are the three latest of that leaf.

With both buffers swapped to their SLVT twins in the same session, on the same
extraction (the twins share outline and pins), the leaf's registers came 9.6 ps
earlier, and neither worst setup (+5.06 ps) nor worst hold (+9.9 ps at SS)
moved.

The change
----------

``flow/scripts/eco.tcl`` now moves each clock buffer named in
``ECO_FAST_CLOCK_BUFFERS`` one threshold faster before its setup swaps, and
stops if a name is missing or has no faster twin. Revision B's configuration
(``flow/dre_lane_revb/config.mk``) names the two buffers. Revision A is not
touched, so the lane's sign-off and the top stand as they were.

``signoff/dre_lane_revb.toml`` keeps the clock tree frozen and excepts the two
buffers by name; the first run without that entry failed ``frozen`` on exactly
these two changes (BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, same nets, same
places) and was stopped.

Results
-------

``make revb`` again (its round read the same extraction, since the start
database is byte for byte the lane's final one): the two clock buffers, then
1,714 cells one threshold faster for setup, as before; the round's own report
gives setup +5.1 ps and hold +5.5 ps.

Whole run with ``--record`` (``build/signoff/dre_lane_revb_h``), 27 checks
pass and ``clocks`` failed only because its pending row was still listed:

- port skew 45.70 ps at SS against 50.0 (``u_fifo.entry_data[4][89]``, now
  the earliest side, 355.7 ps against a mean of 401.5); 37.29 ps at TT and
  36.61 ps at FF; clock-pin slew 59.6 ps at TT against 60
  (``drain_valid``, unchanged);
- setup +5.06 ps at SS, hold +5.54 ps at FF, worst slew 298.9 ps against 320;
- ir 0.430% on both nets against 0.5%, 102.5 mW in the workload run at TT;
- frozen passes with the two excepted changes; drc, lvs, equiv, gatesim,
  bench, coverage and mutants pass.

The row was removed, and the whole run was made again without ``--record``
(``build/signoff/dre_lane_revb_i``, commit f588e1c, 4 jobs, about 20
minutes): **SIGNOFF PASS dre_lane_revb: 29 passed**, ``record`` among them
(26 figures within their tolerances); not applicable: antenna, rebuilt,
levels, goals, faults. Revision B's lane is signed off at 1.0 GHz. The record
and the top have no revision B round.
