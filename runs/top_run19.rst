Top run 19: the top on the lane's final abstract
================================================

Top run 18 was placed and routed on the lane's abstract from before the lane's
ECO rounds, which then added 42 nm of obstruction at the lane's north edge, so
sign-off's ``macros`` failed at the top (:doc:`eco_round2`). Since the
floorplan's inputs had changed, the top was run again from its floorplan with
the same netlist and settings (``make final-dre_top NUM_CORES=7`` after the
flow's clean steps from the floorplan on), on the lane's final abstract and
views and on record run 9 with its ECO round. Figures are at the slow corner
unless named otherwise.

The flow
--------

- Floorplan: ``check_abstracts: 2 partition masters match their
  abstracts``.
- Tree stage: 2,072 hold buffers; global route: no overflow (M2 38.8%, M3
  24.7%, M4 34.0%), 287 repair buffers and 95 hold buffers.
- Detailed routing: 12,193, 2,518, 2,096, 65, 2, 2, 0 violations in 35 min at
  7 threads, 13.7 GB at most.
- ECO round 1 (with wires): 349 cells one threshold faster, 241 changed cells
  and 137 beside them, 785 nets opened; routed clean in 5 passes (3,073, 281,
  234, 3, 0).
- ECO round 2: routed clean in 6 passes (648, 141, 124, 1, 1, 0).

The whole flow took 1 h 38 min.

Setup after the second round
----------------------------

The first whole sign-off run (``build/signoff/dre_top_r19``, stopped after
``slack`` and the checks before ``lvs``) failed setup by 0.47 ps on one
endpoint, from ``u_lane2/drain_valid`` into ``u_drain_chain.west_data[284]``;
``macros`` passed (11 of 11), as did ``clocks``, ``ir``, ``electrical``,
``bench`` and ``gatesim``. The second round had read +5.3 ps on that layout
by its own extraction.

A second round that swaps to 15 ps (``ECO_SETUP_MARGIN_5_5_eco2``) was run
again from round 1's routed database. Its own report read +11.5 ps after the
swaps, with one path left under 15 ps and no cell to swap on it; sign-off
then read -0.76 ps at the same endpoint, and so did the flow's own final
extraction (``6_final.spef`` in an STA session of its own, -0.7639 ps). The
path, excerpt of ``timing/func/SS/setup.rpt``:

.. code-block:: text

   0.4550 ^ u_lane2/core_clk (dre_lane)
   1.1261 ^ u_lane2/drain_valid (dre_lane)
   1.2165 ^ place10094/Y (BUFx6f_ASAP7_75t_L)      fanout 86
   1.3085 ^ place10092/Y (BUFx6f_ASAP7_75t_L)      fanout 100
   1.4642 ^ _15641_/Y (AND3x1_ASAP7_75t_R)
   1.5746 ^ _15642_/Y (AO21x1_ASAP7_75t_R)
   1.6614 ^ place8066/Y (BUFx3_ASAP7_75t_R)
   1.6665 ^ u_drain_chain.west_data[284]$_DFFE_PP_/D
   1.6657   data required time
  -0.0008   slack (VIOLATED)

The round times its changes on the extraction of the database it starts from
(round 1's wires); the wires it lays itself are timed only by the next
extraction. Where the round's own routing moves a path, the finished layout
can read worse than the round did.

A third round (``ECO_THIRD_ROUND``, ``5_6_eco3``) now takes threshold swaps
alone, which lay no wire, on the second round's routed database and its own
extraction, to 15 ps (``ECO_SETUP_MARGIN_5_6_eco3``). It read -0.8 ps
before, moved 14 cells one threshold faster for setup and 68 for slew margin,
and read setup +14.4 ps and hold +7.7 ps after.

Sign-off
--------

Whole run with ``--record`` on the third round's layout
(``build/signoff/dre_top_r19``, flow of commit ae96ff4, sign-off at 299df3c, 4 jobs, 82 minutes,
beside record run 11's detailed routing):

.. code-block:: text

   SIGNOFF OPEN dre_top (not signed off): 28 passed; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

- ``macros`` passes (11 of 11): the top's lane master is the lane's final
  abstract. The pending row is removed.
- slack: setup +14.4 ps at SS (``u_lane2/drain_valid`` to the clock gate
  ``_24771_``'s enable), hold +7.7 ps at FF (``record_data[428]`` into the
  record's ``drain_data[428]``).
- electrical: no pin over the limits, worst slew 306.5 ps against 320 at SS.
- clocks: port skew 50.02 ps against 51.975 on ``core_clk`` at SS (585 port
  registers), clock-pin slew 45.5 ps at TT against 60.
- ir: 1.44% on VSS and 1.66% on VDD against 2.5%, worst in lane 2, with each
  partition's power as recorded for its own run; estimates, since the banks
  have only a typical view.
- drc passes on the 327 of 1,632 windows drawn (160,407 markers in the 18
  rules that stock blocks break too, not judged); lvs, equiv, rtl, gatesim,
  bench, coverage and mutants pass.
- ``levels`` stays open on the record, whose own run does not pass (record
  run 9 with its ECO round, ``build/signoff/dre_record_r9e``); the lane's does.

The top is built on record run 9. Record run 11 (:doc:`record_run11`) changes
the record's tree and grid, so the top takes another run from its floorplan
once the record is signed off.

.. figure:: top_run19_routed.png
   :width: 100%

   Top run 19 routed (``build/flow/dre_top``, ``base``, after ECO round 3):
   the four lanes and the record strip (orange) and the corridor's cells
   (blue). Made by ``scripts/layout_picture.py`` from ``6_final.def``.

Own checks
----------

``make check-scan check-area check-fourstate CHECK_WORK=build/checks_work/r19``
on the same databases as the flat checks (lane run 3 with ECO rounds 1 and 2,
record run 9 with its ECO round, top run 19 with ECO rounds 1 to 3):

.. code-block:: text

   CHECK scan_shift_dre_top PASS 12 chains, longest 7269 flops, every bit out after the chain length
   CHECK scan_shift_dre_lane PASS 2 chains, longest 4387 flops, every bit out after the chain length
   CHECK scan_shift_dre_record PASS 2 chains, longest 7269 flops, every bit out after the chain length
   CHECK area_dre_top PASS utilization 80.6% placed, SLVT 0.0%, gated flops 98.5% over all levels, aspect 1.615, widest channel 6.48 um
   CHECK area_dre_lane PASS utilization 50.0% placed, SLVT 0.0%, gated flops 100.0% of this level
   CHECK area_dre_record PASS utilization 55.7% placed, SLVT 0.0%, gated flops 100.0% of this level
   CHECK fourstate PASS 5499 samples, 786 core cycles, 71 DMA beats, 67 MAC beats

``make check-idle-power CHECK_WORK=build/checks_work/r19`` ran in a later
session on the same databases (typical corner, the banks left out; the bank
figures rest on their typical-only model and are estimates):

.. code-block:: text

   load: POWER RESULT load cells 120.7109 mW macros 399.0193 mW, activity of 100.0% of the pins
   idle: POWER RESULT idle cells 3.0613 mW macros 9.7964 mW, activity of 100.0% of the pins
   CHECK idle_power PASS 2.54% idle over load standard-cell power (3.0613 mW over 120.7109 mW, typical corner, macros left out)

Top run 18 had given 2.56% (:doc:`eco_round2`).
