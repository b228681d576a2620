Flat setup at the lane's FIFO input
===================================

``make check-flat-timing`` on lane run 3 with ECO rounds 1 and 2, record run 9
with round 1 and top run 18 with rounds 1 and 2 (:doc:`eco_round2`) failed
functional setup at SS by 43.5 ps, from the top's ``east_data[106]`` register
into lane 1's ``u_fifo.entry_data[5][106]``, a path that passes at the lane
and at the top with the lane's Liberty view. Excerpt of the flat report
(``build/checks_work/flat_timing/func.slow.log``), data part:

.. code-block:: text

    854.06 ^ east_data[106]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   1018.86 ^ east_data[106]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   1086.14 v _19513_/Y (INVx3_ASAP7_75t_R)
   1140.85 v place9247/Y (BUFx10_ASAP7_75t_R)
   1460.40 v u_lane1/hold15593/Y (HB4xp67_ASAP7_75t_R)
   1549.14 v u_lane1/hold15266/Y (BUFx2_ASAP7_75t_R)
   1614.78 v u_lane1/input131/Y (BUFx2_ASAP7_75t_R)
   1736.61 v u_lane1/hold15267/Y (HB4xp67_ASAP7_75t_R)
   1736.77 v u_lane1/u_fifo.entry_data[5][106]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -43.48   slack (VIOLATED)

The same path in the lane alone (an STA session on the lane's final database
with sign-off's SS extraction of ``build/signoff/dre_lane_r3w3`` and the
lane's functional SDC; a script in ``/tmp`` that is not kept):

.. code-block:: text

      Cap    Slew   Delay    Time   Description
     8.36   52.27   26.72  446.72 v in_data[106] (in)
            52.83    0.00  446.72 v hold15593/A (HB4xp67_ASAP7_75t_R)
     6.77  130.60  176.13  622.85 v hold15593/Y (HB4xp67_ASAP7_75t_R)
     8.29   56.08   82.45  710.83 v hold15266/Y (BUFx2_ASAP7_75t_R)
     6.14   40.56   60.63  776.43 v input131/Y (BUFx2_ASAP7_75t_R)
     1.22   42.45  120.59  898.25 v hold15267/Y (HB4xp67_ASAP7_75t_R)

The first delay cell takes 176.1 ps alone and 319.6 ps flat. The lane's SDC
drives every input from a BUFx2 at its pin (``set_driving_cell`` in
``constraints/dre_lane_func.sdc``), so the cell sees 52.8 ps of input slew;
flat, it sees the end of the top's wire from ``place9247`` across the
corridor. Neither the lane's SDC nor the top's bounds the transition at the
partition pins, so the lane's input budget and its Liberty view count a
sharper edge than the top delivers. The flat slew at ``hold15593/A`` was not
printed by the check and was not measured.

The remedy is a transition budget at the partition inputs: a bound at the
top on the nets into the partitions' pins, and the same figure as the
partitions' input transition, after which the lane's hold cells on these
inputs are chosen against the edge that they will see. It changes the lane,
the record and the top, and has not been made.

On top run 19
-------------

``make check-flat-timing CHECK_WORK=build/checks_work/r19`` on lane run 3 with
ECO rounds 1 and 2, record run 9 with round 1 and top run 19 with rounds 1 to
3 (:doc:`top_run19`), each level's own final extraction:

- functional setup -59.0 ps at SS, from the top's ``east_data[148]`` into
  lane 3's ``u_fifo.entry_data[3][148]``, with the same shape: the lane's
  delay cell ``hold14225`` (HB4xp67) takes 587.2 ps behind the top's
  ``place9254`` (BUFx24) and its wire; functional setup passes at FF (+260.2
  ps) and TT (+177.1 ps);
- functional hold -13.6 ps at FF from the top's ``record_data[428]`` into the
  record's ``u_input.row_data[8][428]``, record run 9's open drain-input hold;
- shift setup -3,835.5 ps at SS, through ``scan_en``'s buffer tree, as
  before (the shift SDC holds ``scan_en`` constant, and the flat session moves
  the constant to the scan flops' enables).
