Own checks on the placed and routed databases
=============================================

The project's own checks (``make check-scripts``) had run only on a small
stand-in design before. We ran each of them on the real levels, first on the
placed and clock-tree databases that the flow had written by 11:15, and fixed
what broke. The lane was then routed, and its own checks ran again on its
final database. The routed lane comes first below. The placed figures show
that each check reads the full design and gives a result, but their timing,
clock and power figures say little about a routed layout.

Routed lane
-----------

The checks ran between 14:05 and 14:35 on ``build/flow/dre_lane``, whose
``6_final.odb`` was written at 13:44 from RTL 0bbebed. The netlist and
parasitics are those of the lane's signoff run, ``layout/final.v`` and
``parasitics/{SS,FF,TT}.spef`` in ``build/signoff/dre_lane`` (13:50), which
make takes because they are newer than the final database. They match the
flow's ``6_final.v`` and ``6_final.spef`` apart from the SPEF date line. The
area check read ``6_final.odb`` and ``3_place.odb``. No script broke on this
data, so none was changed.

.. list-table::
   :header-rows: 1

   * - check
     - lane tree, ``4_cts.odb`` (11:01)
     - lane routed, ``6_final.odb`` (13:44)
   * - scan shift, ``check-scan-dre_lane``
     - PASS on the placed lane
     - PASS. Two chains of 4,387 flops on ``core_clk``, inverted, every bit
       out after the chain length
   * - area, ``check-area-dre_lane``
     - PASS. Utilization 51.4%, no SLVT cell of 64,747
     - PASS. Utilization 49.9% placed and 51.8% final, no SLVT cell of
       65,476, all 8,774 flops behind a gate and 8,611 behind two
   * - clock tree, slow (insertion and skew, ps)
     - FAIL, 525.5 and 103.9
     - FAIL, 533.0 and 126.8
   * - clock tree, typical
     - PASS, 398.8 and 87.0
     - FAIL, 400.8 and 107.3
   * - clock tree, fast
     - PASS, 329.5 and 78.7
     - PASS, 327.9 and 97.6
   * - idle power, lanes 0 and 3
     - not run
     - 0.28% and 0.30% of load, outside make (see below)

The clock tree ran as ``make check-clock-tree CHECK_TOP=dre_lane
CHECK_PARTITIONS=``, so that the sessions hold the lane alone and read
``constraints/dre_lane_func.sdc``. Skew and insertion are specified flat
across the hierarchy, so the lane's figures are its own share. Routing added
about 20 ps of skew at every corner, and the lane alone now spends more than
the whole skew budget at the slow and typical corners.

At the slow corner the earliest flop is ``u_copy.u_crc.c4_late[18]`` at
406.2 ps, and the latest are the write enables of banks 1 and 6 at 533.0 and
531.8 ps. Their leaf net is long. From ``report_checks -format
full_clock_expanded`` at the slow corner::

    13   38.5   43.8   31.7 1464.3 ^ clkbuf_4_5__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
              155.2   45.8 1510.1 ^ u_buffer.g_buffer[0].g_bank[1].u_bank.write_enable$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)

The signoff run's clock slew check fails on the same pin (151 ps at the
typical corner, limit 60 ps). The two write enables are not the whole
cause, because without them the spread is still 113 ps, up to
``u_copy.recent[56]`` at 519.4 ps.

``check-idle-power`` can't run for one level. ``power_activity.py`` needs
the gate netlist of every level, because the bench drives the top, and the
top is not routed. ``idle_power.tcl`` itself takes one level through
``CHECK_LEVELS`` and ``CHECK_SAIF_SCOPE``. The activity was therefore recorded
once outside make, from a Verilator build of the routed lane netlist in all four
lane instances with the RTL of the top and the record partition. The workload
passed on it with 58,189 decoded bytes per 1,000 cycles, as on the RTL.
Verilator wrote the package ``dre_pkg`` as a second top scope into the SAIF,
which ``read_saif`` rejects (``Error: 169 ... load.saif line 301``), so that
scope was cut from the files before ``idle_power.tcl`` read them. The
figures are at the typical corner, with the load window from 229 to
13,919 ns and the idle window from 14,988 to 19,148 ns.

.. list-table::
   :header-rows: 1

   * - lane
     - standard cells, load (mW)
     - standard cells, idle (mW)
     - banks, load and idle (mW)
   * - ``u_lane0``
     - 20.48
     - 0.058
     - 83.6 and 2.06
   * - ``u_lane3``
     - 19.60
     - 0.058
     - 84.7 and 2.06

The root gate stops the whole tree while the engine idles, so the idle
figure is nearly all leakage. The bank figures rest on the typical-only bank
model and are estimates. The limit of 15% holds for the whole design, whose
figure waits for the routed top.

The five faults that need the lane alone were run again on the routed data,
and each check failed for its planted reason:

.. list-table::
   :header-rows: 1

   * - fault
     - result line
   * - ``fault-scan-hold``
     - ``CHECK scan_shift_dre_lane FAIL 1 of 2 chains lose the pattern``
   * - ``fault-scan-cut``
     - ``CHECK scan_shift_dre_lane FAIL - chain 0 is broken after u_fifo.entry_data[2][16]$_DFFE_PP_ (2834 flops)``
   * - ``fault-scan-clock``
     - ``CHECK scan_shift_dre_lane FAIL - chain 1 is not on one clock port: 4386 on core_clk (...), 1 on scan_en (...)``
   * - ``fault-area-slvt``
     - ``CHECK area_dre_lane FAIL 1 SLVT 50.0% over 32.0%``
   * - ``fault-area-utilization``
     - ``CHECK area_dre_lane FAIL 1 utilization 80.6% off the 50.0% target by more than 3.0 points``
       (on the top's ``3_place.odb`` of 13:11)

Placed databases
----------------

.. list-table::
   :header-rows: 1

   * - name here
     - database
     - RTL
   * - lane placed
     - ``build/flow/dre_lane``, ``3_place.odb`` (08:37)
     - 0bbebed
   * - lane tree
     - ``build/flow/dre_lane``, ``4_cts.odb`` (11:01)
     - 0bbebed
   * - record placed
     - ``build/record_flow_x1``, ``3_place.odb`` (09:02)
     - before 0bbebed
   * - record tree
     - ``build/flow/dre_record``, ``4_cts.odb`` (11:14)
     - 0bbebed
   * - top placed
     - ``build/top_flow2``, ``3_place.odb`` (09:32), on partition views from placement
     - f43c9b0

Each netlist was written from its database by ``write_verilog``, without the
taps (the flow's ``6_final.v`` leaves out the same cells), and each level's
parasitics by ``estimate_parasitics -placement -spef_file``. Both went into
``build/checks_work/own`` and were passed to make as ``CHECK_NETLIST_*``,
``CHECK_SPEF_*``, ``CHECK_ODB_*`` and ``CHECK_PLACED_*``.

Results on the placed databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - data
     - result
   * - area, ``dre_lane``
     - lane placed and lane tree
     - PASS. Utilization 49.9% placed and 51.4% after the tree (cells, taps
       and macros over the core), no SLVT cell of 64,747, all 8,774 flops
       behind the lane's root gate and 8,611 of them behind an enable gate
       as well
   * - area, ``dre_record``
     - record tree
     - PASS. Utilization 55.6% placed and 57.9% after the tree, no SLVT cell
       of 52,679, all 14,537 flops behind a gate, 13,785 behind two
   * - area, ``dre_top``
     - top, lane and record placed
     - PASS. No SLVT cell of the top's 22,856, 816 of its 4,117 flops on no
       gate, 98.5% of all 53,750 flops behind a gate, outline 1.615:1, plain
       channels 6.48 um, corridor 64.8 um
   * - scan shift, ``dre_lane``
     - lane placed
     - PASS. Two chains of 4,387 flops on ``core_clk``, inverted
   * - scan shift, ``dre_lane``
     - lane, ``1_2_yosys.v``
     - FAIL, as it must, because scan flops are inserted after the floorplan
   * - scan shift, ``dre_record``
     - record tree
     - FAIL. Chain 1 forks after ``u_context.flow_valid[67]``, its last flop
       at placement, into ``beat_data[436]`` and ``scan_out[1]`` (see below)
   * - scan shift, ``dre_top``
     - top, lane and record placed
     - PASS. Twelve chains: 4,387 flops in each lane chain, 7,268 and 7,269
       in the record's, 4,028 in chain 10 and 79 in chain 11. Chains 0 to 10
       run on ``core_clk`` and chain 11 on ``reg_clk``, and the ten
       synchronizer flops are on no chain
   * - flat timing
     - top, lane and record placed
     - FAIL. 321,412 cells in six sessions. With no clock tree each clock net
       is one wire to thousands of pins, so setup reads -22,346 ps
       (functional, slow) and hold -23,361 ps (shift, slow)
   * - clock tree
     - top, lane and record placed
     - FAIL. Insertion 32,277 ps and skew 31,461 ps over 53,667 flops on
       ``core_clk``, for the same reason
   * - clock tree, lane alone
     - lane tree
     - FAIL. Insertion 525.5 ps and skew 103.9 ps at the slow corner (398.8
       and 87.0 typical, 329.5 and 78.7 fast). The bank clock pins arrive at
       421.9 to 524.8 ps, so some banks are clocked no earlier than the
       flops that drive them
   * - idle power
     - top, lane and record placed
     - see below
   * - four-state
     - RTL of 471b000
     - PASS. 5,499 samples over 786 core cycles, no unknown control output

The lane alone is not the target: insertion and skew are specified across
the hierarchy, flat. The lane figure is the partition's own share before
routing.

What broke, and the fixes
-------------------------

* ``flat_session.tcl`` stopped on the first driver without parasitics that
  was a port (``get_nets -of_objects`` takes no port)::

      Error 100: flat_session.tcl line 126, unsupported object type Port.

  Each listed driver is now found with ``sta::find_pin``, a name that is
  neither pin nor port fails the session, and the number of listed drivers
  must equal the report's count.
* The flat sessions took a register without a clock or an unconstrained
  endpoint as a pass, since slack and clock arrivals leave them out. Each
  session now runs ``check_setup -no_clock -unconstrained_endpoints`` and
  fails on any line it prints.
* ``power_activity.py`` simulated the banks as blackboxes, so the workload
  could never pass. The cell models now take the banks' behavioural models
  from ``models/`` in place of their blackboxes.
* ``area_checks.py`` counted utilization as cells over the core less the
  macros (40.8% on the placed lane) where the floorplan counts cells, taps and
  macros over the core (49.9%). It now counts as the floorplan does, judges
  the placed database against the target within the floorplan's three points,
  and reports the final figure beside it.
* ``area_checks.py`` stopped its clock trace at the first gate. It now traces
  through every gate to the port, fails where a clock starts elsewhere, and
  reports how many gates each flop sits behind.
* ``scan_shift.py`` now also fails on a flop that is not a scan flop, apart
  from the first two stages of each synchronizer, and on a chain whose flops
  are clocked from more than one port. The bench runs both clocks in phase, so
  the simulation alone can't see the second.
* ``mk/checks.mk`` took signoff's netlist and parasitics whenever they
  existed, even when they came from an older layout. It now takes them only
  where they are newer than the flow's ``6_final.odb``.

Record chain after the tree
---------------------------

On the record's ``3_place.odb`` both chains trace whole. After the tree, whose
hook now stitches the chains again by clock leaf, the QN of
``u_context.flow_valid[67]`` drives the scan input of ``beat_data[436]`` and
still drives ``scan_out[1]`` through the port buffer ``wire13663`` that
placement left there. So the old end of the chain was not taken off the port
when the chain was stitched again. The lane's ``4_cts.odb`` traces whole. We
did not look into the stitching hook further.

The record was placed and treed again at 13:11. On a netlist written from that
``4_cts.odb`` both chains trace whole and shift (7,268 flops, and 7,269
inverted), and the area check passes with 55.8% placed and 58.2% after the
tree, no SLVT cell of 53,196 and all 14,537 flops behind a gate.

Idle power
----------

The first workload on the placed netlists failed at the first MAC beat, with
every byte zero. The netlist writer used here had left out the record's 768
``TIEHIx1`` cells that hold the banks' write masks, so no bank was ever
written. The flow's ``6_final.v`` keeps them. With the tie cells back, the
workload passed on the gate-level netlists of all three levels with the same
figure as on the RTL, 58,189 decoded bytes per 1,000 cycles, and gave these
figures (typical corner, functional mode, every pin annotated from the
simulation):

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - macros (mW)
   * - load, 229 to 13,919 ns
     - 224.4
     - 30.9
   * - idle, 14,988 to 19,148 ns
     - 69.8
     - 9.8

That is 31.1% against the limit of 15%, so the check fails. These figures are
estimates, because no clock tree was built and the clock nets are single
wires with very slow edges, which raises the flops' internal power. In the
idle window the four lanes and the record partition draw under 0.5 mW of
standard-cell power between them, and nearly all the rest, 68.9 mW of it the
flops' internal power, is in the top's own logic. The top has 4,117 flops, 816
of them on no clock gate, so its corridor keeps clocking while the engine
idles. The top's gating needs a look before the routed run.

Shift mode in the flat sessions
-------------------------------

With ``check_setup`` in place, the flat top in shift mode reported 114,447
unconstrained endpoints, among them 52,923 scan inputs. OpenSTA passes no
clock edge through an ``ICGx1`` whose ``SE`` is held at 1, so with
``scan_en`` at 1 every gated flop was unclocked, and the shift slack of the
earlier runs covered only the ungated flops. In shift mode the sessions now
move the constant from the port ``scan_en`` to the enables of the scan flops,
which keeps the shift paths selected and lets the gates pass the clock. The
same session then reports no unconstrained endpoint, and the worst shift
setup slack at the slow corner moved from -3,345 ps, on the ungated flops
alone, to -21,067 ps, like the functional mode's on these untreed nets.

Bad inputs
----------

``make check-scripts-fail`` gives each check a bad input and expects it to
fail with its own reason. We ran the faults below on the data above.

.. list-table::
   :header-rows: 1

   * - fault
     - bad input
     - result line
   * - ``fault-area-slvt``
     - every other logic cell of the placed lane swapped to SLVT
     - ``CHECK area_dre_lane FAIL 1 SLVT 50.0% over 32.0%``
   * - ``fault-area-utilization``
     - the lane judged on the top's placed database
     - ``CHECK area_dre_lane FAIL 1 utilization 81.2% off the 50.0% target by more than 3.0 points``
   * - ``fault-scan-clock``
     - the lane's first scan flop clocked from ``scan_en``
     - ``CHECK scan_shift_dre_lane FAIL - chain 0 is not on one clock port: 4386 on core_clk (...), 1 on scan_en (...)``
   * - ``fault-scan-cut``
     - one scan input of the lane tied low
     - ``CHECK scan_shift_dre_lane FAIL - chain 0 is broken after u_fifo.entry_data[1][310]$_DFFE_PP_ (3058 flops)``
   * - ``fault-scan-hold``
     - one scan enable of the lane tied low
     - ``CHECK scan_shift_dre_lane FAIL 1 of 2 chains lose the pattern``
   * - ``fault-fourstate``
     - a reset synchronizer held in reset
     - ``CHECK fourstate FAIL 32817 unknown samples of 46631, 0 of 71 smoke beats taken``
   * - ``fault-flat-timing-no-clock``
     - the lane's first scan flop without a clock, in the flat top
     - ``CHECK flat_timing FAIL - 6 of 6 sessions did not run: ... There are 4 unclocked register/latch pins.``
   * - ``fault-flat-timing-no-parasitics``
     - the lane's fast-corner SPEF missing
     - ``CHECK flat_timing FAIL - 4 of 6 sessions did not run: func fast: parasitics of dre_lane at fast missing ...``
   * - ``fault-clock-tree-late-source``
     - 700 ps of source latency on ``core_clk``
     - ``CHECK clock_tree FAIL 32976.5 ps insertion ...; over the limit at slow, fast, typical``

Two of the four sessions that ``fault-flat-timing-no-parasitics`` counts as
not run failed on the shift-mode endpoints above, before that fix. The clean
flat timing and clock tree fail on these databases too, so the last two rows
show only that the checks fail, and ``fault-flat-timing-fast-clock`` and
``fault-idle-power-busy-idle`` were not run. Those four faults must be run
again on the routed data, where the clean checks can pass.

What was not run
----------------

* The record's final database. At 14:03 its global route stopped with
  ``[ERROR GRT-0232] Routing congestion too high``, and a second global route
  ended at 14:17. Detailed routing still had 35,952 violations after its
  second iteration at 15:02, where the lane's had 5,480, so none of the
  record's checks ran on routed data.
* The top's final database, and with it ``make check-scripts`` as a whole,
  ``check-scan-dre_top``, ``check-area-dre_top``, the flat timing, the flat
  clock tree and the idle power of the whole design. ``make signoff`` was
  tried only with ``make -n``.
* ``check-fourstate`` and ``fault-fourstate``, which read the RTL only, were
  not run again.
* The faults ``fault-flat-timing-*``, ``fault-clock-tree-late-source`` and
  ``fault-idle-power-busy-idle``, which need the top. The last two, and
  ``fault-flat-timing-fast-clock``, have not yet been seen to fail against a
  clean check that passes.
