Top run 16, record run 10 and the repair rounds
===============================================

This pass rebuilt the top from synthesis on the final abstracts with the
bounded via stacks, traced the clock-pin slew at the top and in the record to
leaf nets that span far more than the tree builder's clusters should, and
tried the repair round after detailed routing on the record and the top.
Figures are from the flow's logs and reports at the slow corner unless a
sign-off run is named. Figures that involve the banks rest on their
typical-only view and are estimates.

Clock leaves
------------

Top run 15 failed the clock-pin slew limit (60 ps at TT) on 100 register
clock pins, worst 228 ps at ``clock_on[2]``. In its database
(``openroad -python``, every net of type CLOCK with its driver, loads and
half-perimeter) the long clock nets were leaf nets:

- ``clknet_leaf_26_core_clk_regs``: one BUFx12 drove 28 registers in two
  groups, x 126 to 253 um and x 312 to 336 um (235 um of half-perimeter),
  although the tree builder was asked for clusters of at most 80 um;
- the small gated groups of ``reg_clk``: ``clknet_2_1_0__12959_`` drove 14
  ``request_data`` and ``request_word`` registers at x 426 um, y 16 to 64 um,
  from a buffer at (401, 128) um, near the clock gate rather than its
  registers.

Record run 9 had the same shape on a larger scale: leaf nets of 30 registers
spanning up to 228 um of the strip's height, 1,020 register clock pins over
the limit (worst 212 ps), and ``clkbuf_leaf_9__44055_`` taking 161 ps to
clock the ``u_input.row_data[8]`` registers, which then missed hold from the
drain inputs by 32 ps at FF.

``clock_util::split_leaves`` (``flow/scripts/clock_util.tcl``), called from
``flow/scripts/post_cts.tcl`` when ``CLOCK_LEAF_REACH`` is set, takes each
leaf net (a buffer that drives registers and clock gates only) with a load
beyond that reach, groups its loads by location within
``CLOCK_LEAF_DIAMETER``, moves the buffer to the middle of the first group and
gives every further group a copy of the buffer, fed from the same net. Every
register keeps the same number of stages. It runs before the partitions'
feeds are balanced, so the balance sees the moved leaves. Both the top and
the record set 70 um for each figure (``flow/dre_top/config.mk``,
``flow/dre_record/config.mk``); the lane does not, since it was not rebuilt.

At the tree stage, with placement parasitics at SS (register clock pins over
100 ps, a stand-in for the TT limit, read by a report script on the saved
databases):

.. list-table::
   :header-rows: 1

   * - database
     - pins over 100 ps
     - worst
     - moved / copies
   * - top run 15, ``4_cts.odb``
     - 59 of 4,122
     - 210 ps (``clock_on[2]``)
     - none
   * - top run 16, ``4_cts.odb``
     - 0 of 4,122
     - 66 ps
     - 8 / 5
   * - record run 9, ``4_cts.odb``
     - 107 of 14,549
     - 215 ps (``u_context.flow_valid[22]``)
     - none
   * - record run 10, ``4_cts.odb``
     - 0 of 14,549
     - 86 ps
     - 31 / 37

Top run 16
----------

Top run 16 (``build/flow/dre_top``, ``base``; also kept as variant ``r16``)
is the whole top flow from the top's synthesis database of variant ``abs``,
which holds record run 9's final abstract, with the bounded via stacks of
``flow/scripts/pdn_top.tcl`` and the leaf change. The floorplan's
``check_abstracts.tcl`` passed (2 partition masters match their abstracts).

- Placement: 733.6 mm of half-perimeter wire after legalization.
- Tree stage: the partitions' registers at 849 ps, the top's own registers
  moved from 528 to 826 ps by 14 buffers ahead of the tree; the stage's
  repair ends at setup +31.3 ps and hold +8.3 ps.
- Global route: no overflow (M2 36.6%, M3 27.4%, M4 32.8%); the stage's
  repair ends at setup +7.9 ps and hold +10.0 ps, with 206 hold buffers.
- Detailed routing: no violation after 7 passes (11,190, 2,448, 1,878, 115,
  2, 2, 0) in 42 min 48 s at 7 threads, 14.2 GB at most.
- Final report: setup -59.7 ps (TNS -0.41 ns, 33 endpoints), 1 hold miss, 336
  slew misses, no capacitance miss, 5.9 mV of supply drop at most.

Repair rounds after detailed routing
------------------------------------

The round of ``flow/scripts/eco.tcl`` repairs slew, setup and hold on the
routed layout from its own extraction, then routes the changed nets and the
nets of their neighbours again. Its detailed routing behaved as a whole new
route each time it ran:

- Record run 9 (variant ``eco``, 6 threads): 49 slew buffers, 487 resized
  cells (405 threshold swaps) and 215 hold buffers; 762 changed cells and
  2,047 cells beside them opened 6,339 nets. The first routing pass ended at
  64,528 violations, against 45,055 in record run 9's own first pass, the
  second at 9,089, and the third stopped the run with DRT-1231 (no access
  point at ``u_input.row_data[5][180]/D``) after 58 minutes at 24.6 GB.
- Top run 16 (``base``, 7 threads): 136 slew buffers, 133 resized cells (106
  threshold swaps) and 36 hold buffers; 477 changed cells and 754 beside them
  opened 2,010 nets. The passes gave 18,060, 1,255, 765, 293, 220, 207, 206
  four times and 188 six times; the run was stopped in its 17th pass, since it no longer converged and the record's routing needed
  the memory. Top run 16's own routed database stands.
- A round by threshold swaps alone, which would need no new wires, was tried
  on the lane (by a script that is not kept in the repository): in 58 iterations it
  found no swap on the lane's failing paths (-91.1 ps before, the same as
  sign-off's), and the resizer then crashed (SIGSEGV in the global router's
  callback on the first swap). The lane's paths are LVT already.

No level has finished a repair round. What the rounds would repair is listed
above; the routed databases of top run 16 and record run 10 carry none of it.

Top run 16, sign-off
--------------------

Whole sign-off run (``signoff run signoff/dre_top.toml -j 3 --out
build/signoff/dre_top_r16``, about 85 minutes with record run 10's routing on
the same machine; a first attempt at full width was stopped by a memory
guard script when the two together came within 2.5 GB of the machine's
memory). It reads the lane's and record run 9's views, as the top was built
on them.

- ``macros`` passes: the top's record master is now the final abstract. Its
  pending row is removed.
- ``clocks`` passes: no register clock pin is over 60 ps at TT (100 pins in
  top run 15), and the port registers meet their skew. Its pending row is
  removed.
- lvs, equiv, rtl, gatesim, crossings, routing, mutants, bench and the rest
  pass as in top run 15.
- slack: setup -59.7 ps at SS (33 endpoints, -0.41 ns in all) and hold
  -6.5 ps at FF (``u_core_reset_sync.stage[1]`` to ``core_rst``, one
  endpoint).
- electrical: 336 pins over the 320 ps slew limit at SS (40 at TT, 32 at
  FF), worst 865 ps at ``request_word[1]``, on long wires to the
  ``reg_clk`` registers.
- ir: with the bumps as sources, VSS 3.85% (27 mV in lane 2) and VDD 3.00%,
  against 3.19% and a pass in top run 15: the bounded stacks from the
  partitions' M6 pins to M9 have fewer cuts.
- drc passes: on the 327 windows drawn, no M6.W.2 or M7.W.2 marker is left
  (566 and 563 in top run 15), so the bounded via stacks meet the width
  rules. Its pending row is removed. The deck ran on 327 of the die's 1,632
  windows.
- The verdict was SIGNOFF FAIL: 23 checks passed; macros, drc and clocks
  failed only on their own pending rows, which are now removed; ir, slack,
  electrical and levels are open.

Worst setup path at SS (excerpt of ``timing/func/SS/setup.rpt``): the lane's
``drain_valid`` leaves lane 2 at 1,097 ps (its view's 678 ps after the pin),
and an AO21x1 drives 27 fF at 430 ps of slew into the drain chain:

.. code-block:: text

   0.4193 ^ u_lane2/core_clk (dre_lane)
   1.0972 v u_lane2/drain_valid (dre_lane)
   1.1869 ^ _15110_/Y (NAND2x2_ASAP7_75t_R)
   1.2641 ^ place9851/Y (BUFx6f_ASAP7_75t_R)
   1.4145 ^ place9845/Y (BUFx2_ASAP7_75t_R)
   1.6497 ^ _15123_/Y (AO21x1_ASAP7_75t_R)
   1.7799 ^ place8577/Y (BUFx2_ASAP7_75t_R)
   1.7801 ^ u_drain_chain.west_data[507]$_DFFE_PP_/D
   1.7204   data required time (capture clock 1.7751, uncertainty 31.2 ps)
  -0.0597   slack (VIOLATED)

.. figure:: top_run16_routed.png
   :width: 100%

   Top run 16 routed (``build/flow/dre_top``, ``base``): the four lanes and the
   record strip (orange) and the corridor's cells (blue).

Record run 10
-------------

Record run 10 (variant ``r10``) is record run 9's placement with the leaves
split, from the tree stage on. Global routing ended without overflow and the
stage's repair at setup +30.1 ps and hold +6.0 ps; detailed routing reached
no violation after 17 passes (46,427, 12,318, 11,873, 1,448, 384, 176, ...,
0) in 1 h 59 min at 8 threads, 26.1 GB at most.

The flow's final report gives setup -194.7 ps (TNS -12.1 ns, 351 endpoints),
52 hold misses and 231 slew misses. The worst paths run from the drain
inputs to ``u_input.row_data``: the hold repair put HB4xp67 delay cells on
those inputs, and one of them drives 20 fF of wire at 467 ps of slew and
takes 310 ps. A sign-off run on a copy of the configuration pointed at the
variant (``build/signoff/dre_record_r10``) gave, against record run 9's (``build/signoff/dre_record_r9b``):

.. list-table::
   :header-rows: 1

   * - item
     - record run 9
     - record run 10
   * - setup at SS
     - -74.9 ps, 294 endpoints
     - -209.4 ps, 359 endpoints (-13.1 ns in all)
   * - hold at FF
     - -32.2 ps, 10 endpoints
     - -14.1 ps, 20 endpoints
   * - slew misses at SS
     - 163
     - 231, and 2 capacitance misses at delay cells
   * - clock-pin slew at TT
     - 212 ps, 1,020 pins over 60 ps
     - 93.8 ps, 417 pins over
   * - port skew at SS
     - 103 ps, 602 port registers over 52 ps
     - 100.6 ps, 1,043 over
   * - IR drop
     - 0.84%
     - 0.84%

23 checks pass in both, lvs and equiv among them.

Record run 10 was not adopted: the record in ``base`` and in the top stays
record run 9, and the leaf settings were taken out of
``flow/dre_record/config.mk`` again. Before the leaves are split in the record
again, the drain inputs' hold needs another remedy than delay cells at the
pins.
