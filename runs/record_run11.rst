Record run 11: copied clock gates
=================================

Record run 9, the record in the top, leaves port skew (103 ps at SS against
52), clock-pin slew (212 ps at TT against 60) and hold on the drain inputs
(-25.6 ps at FF) open, and record run 10's split leaves did not mend the skew
(:doc:`leaves`). Figures are at the slow corner unless named otherwise;
figures that involve the banks rest on their typical-only view and are
estimates.

Where the spread comes from
---------------------------

An STA session on record run 9's final database with sign-off's SS
extraction (``build/signoff/dre_record_r9e``; a script in ``/tmp`` that is
not kept) traced the clock path of each of the 8,122 registers and clock
gates that paths from the drain, MAC and replay-time inputs end at:

- the registers' arrivals have a mean of 502.8 ps and run from 253.5 to
  604.3 ps;
- twelve synthesized clock gates clock 597 registers each, the rows of the
  input buffer (``u_input.row_data``), and each gate's registers spread over
  about 100 to 160 ps (``_76126_``: 443.9 to 604.3 ps);
- within one gate the spread is at the leaves: under ``_76126_`` three leaf
  buffers hang on the same net (``clkbuf_1_1_0__44055_``, 384.4 ps), and
  their outputs switch at 441.6, 516.7 and 585.6 ps, since that one net
  reaches leaf buffers over the strip's 300 um height.

The tree builder builds one subtree for each gate, from the gate's place, over
all its registers. The twelve row gates each reach the whole strip.

The change
----------

``clock_util::clone_gates`` (``flow/scripts/clock_util.tcl``, called from
``flow/scripts/cts_prepare.tcl`` before the tree is built) cuts a synthesized
gate's registers into groups by halving the longer side of their box at the
median until each group lies within ``CLOCK_GATE_SPAN`` (60 um) and holds at
most ``CLOCK_GATE_SINKS`` (150) registers. The first group stays on the gate,
which moves to the group's middle; each further group gets a copy of the gate
(same clock, enable and test enable) at its middle. The copies are legalized
before the tree. On record run 9's placement this made 146 copies of 52 gates
in 0.3 s, and legalization moved cells 4.8 um at most.

The record also takes the lane's leaf settings: leaves moved or copied to
their registers beyond 50 um, with a repeater every 50 um of a feed
(``CLOCK_LEAF_REACH``, ``CLOCK_LEAF_DIAMETER``, ``CLOCK_LEAF_FEED_STEP``).

Two variants ran from the floorplan at 4 threads each: ``r11c`` with the
change alone and ``r11p`` with the lane's denser grid as well (M5 straps every
2.7 um and the banks' own at 1.08 um, ``PDN_M5_PITCH`` and
``PDN_MACRO_M5_PITCH``), for the record's static drop.

At the tree stage
-----------------

Placement parasitics, SS, M5's resistance for clock wires, after the tree
stage's repair (a script over ``4_cts.odb`` in an STA session of its own; the
port registers here are the register and gate endpoints of paths from the
drain, MAC and replay-time inputs):

.. list-table::
   :header-rows: 1

   * - database
     - setup / hold
     - latest port register after the mean
     - clock pins over 60 ps (worst)
   * - record run 9
     - +22.1 / +11.9 ps
     - 70.4 ps
     - 1,106 of 14,652 (214.5 ps)
   * - ``r11c``
     - -21.8 / +8.9 ps
     - 46.9 ps
     - 1 of 14,798 (94.1 ps)
   * - ``r11p``
     - +20.6 / +12.0 ps
     - 26.4 ps
     - 1 of 14,793 (95.3 ps)

Global routing
--------------

- ``r11p`` failed: 27 edges of overflow (22 on M5) after 30 extra iterations
  (GRT-0116). The denser M5 straps took 7.5% of M5's and 3.9% of M3's
  tracks, where M3 was already at 70.9% in record run 9. The record's grid
  stays as it was.
- ``r11c``: no overflow (M3 69.2%, M5 44.0%); the stage's repair added 363
  hold buffers and ended at setup -9.6 ps (TNS -42.6 ps). The worst path runs
  from ``drain_valid`` to the enable of a copied gate (``_76133__clone_7``),
  whose clock pin switches at 275.4 ps, 172.5 ps before the registers' mean
  (448.0 ps), with 71.0 ps of setup in the gate's Liberty: a copied gate sits
  above its subtree, as the gate did before, and the enable now reaches
  several copies in each row.

A third variant, ``r11m``, has the change and the banks' own M5 straps at
1.08 um alone (``PDN_MACRO_M5_PITCH``), the core's straps staying at 5.4 um:
in the lane, the banks' own straps took most of the drop at the banks away
(:doc:`lane_run3`). Its tree stage added 1,723 hold buffers; global routing
ended without overflow (M3 68.3%, M5 46.4%), and the stage's repair at setup
-2.1 ps (TNS -2.1 ps) with 52 more hold buffers.

Detailed routing
----------------

``r11c`` went on to detailed routing at 8 threads (53,665 violations after
the first pass, 15,268 after the second). After 1 h 34 min, with 24.7 GB
resident, the kernel's out-of-memory killer ended it, when a CI run
(``.ci/run``, whose mutant builds run in parallel) had been started beside it
and the top's round. Nothing of that routing is kept. ``r11m``, which has the
banks' straps as well and the better setup at global route, then took
detailed routing at 6 threads, with the CI run held back until it ends.

``r11m``'s detailed routing at 6 threads gave 53,752 violations after its
first pass, 16,412 after the second and 14,741 after the third, and was in
its fourth pass when the session ended, which ended the run.

Detailed routing again, at 12 threads
-------------------------------------

``r11m`` was routed again from its global route at 12 threads, with nothing
else large beside it (peak 27.7 GB). The passes gave the same counts as at 6
threads, and then:

.. list-table::
   :header-rows: 1

   * - passes
     - violations after each
     - minutes each
   * - 1 to 4
     - 53,752; 16,412; 14,741; 3,557
     - 21, 30, 27, 22
   * - 5 to 12
     - 2,315; 1,469; 930; 758; 485; 304; 164; 64
     - 5 to 10
   * - 13 to 22
     - 40; 32; 31; 29; 29; 29; 28; 25; 25
     - 7 to 11
   * - 23 to 40
     - 6 from pass 24, 4 from pass 28 to the last
     - 2 to 5

The run stopped at its bound of 40 passes (``DETAILED_ROUTE_END_ITERATION``)
after 5 h 19 min, with 4 violations, and wrote its database
(``r11m/5_2_route.odb``). Record run 9 had reached 0 after 17 passes in 94
minutes. The late passes run on one or two cores at a time.

All four violations left (``5_route_drc.rpt``) are on the non-default root
wires of copied clock gates: M4 spacing to VDD on
``clknet_0__76133__clone_5_gclk`` at (44.7, 255.2) um and on
``clknet_0__76123__clone_2_gclk`` at (28.5, 160.1) um, and M5 and V4 spacing
on ``clknet_0__76123__clone_5_gclk`` at (47.8, 255.8) um.

Where the last violations stand
-------------------------------

The router's report after pass 15 (``5_route_drc.rpt-15.rpt``) lists 29: 21
spacing, 4 cut spacing and 4 shorts, on M3 to M5, all within x 23 to 50 um
and y 146 to 260 um. Of 23 of their places, counted in an OpenROAD session on
the global route, 16 lie within 5 um of a clock gate and 10 within 5 um of
twelve gates at once; 14 of the 29 involve the non-default root wires of
copied gates (``clknet_0__76123__clone_2_gclk`` and its neighbours), and most
of the others are M3 wires next to the grid's via stacks among the input
buffer's registers.

An OpenROAD session on ``r11m``'s global route counted the synthesized gates
and their copies (265 ICGs): at 17 places, 8 to 25 of them stand within 3 um
of each other, for example the second copies of all twelve row gates at
(34.1, 157.0) um. Counting the gated trees' root buffers as well (415 cells),
299 of them have eight or more such cells within 3 um, and one has 51.

Two causes, each seen in a session of its own on ``r11m``'s placement:

- the twelve row gates clock interleaved registers, so their groups have the
  same middles, and the copies are legalized side by side;
- the tree builder moves each clock gate to its registers' middle, and puts
  the gate's root buffer there: a copy placed at (30.7, 153.2) um stood at
  (34.1, 156.5) um after ``clock_tree_synthesis``, its root buffer beside
  it. No option of the command leaves the gates in place; a gate set FIRM
  stays.

The change for the next run: slots
----------------------------------

With ``CLOCK_GATE_SLOT`` set, ``clock_util::clone_gates`` gives each gate and
copy the free slot of a grid (the slot's width by half of it) nearest its
group's middle, searched in rings, holds them FIRM through the tree
(``clock_util::hold_slotted_gates`` in ``cts_prepare.tcl``), and afterwards
releases them and moves each gated tree's root buffer beside its gate
(``clock_util::release_slotted_gates`` in ``post_cts.tcl``), ahead of the
legalization there. Unset, the flow is as before.

Variant ``r11s`` took the tree stage again from ``r11m``'s placement at 3
threads with ``CLOCK_GATE_SLOT = 4.32``. At the tree stage (the same script
as above; placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - database
     - setup / hold
     - latest port register after the mean
     - clock pins over 60 ps
     - most gates and root buffers within 3 um of one; cells with 8 or more
   * - ``r11m``
     - -10.0 / +10.3 ps
     - 38.1 ps
     - 1 (94.5 ps)
     - 51; 299 of 415
   * - ``r11s``
     - -8.4 / +11.7 ps
     - 40.4 ps
     - 1 (90.6 ps)
     - 12; 25 of 415

``r11s`` then went through global routing at 3 threads: no overflow (M3
68.3%, M5 46.9%, as in ``r11m``), and the stage's repair ended at setup
-6.3 ps (TNS -8.4 ps; worst ``drain_data[135]`` to
``u_input.row_data[11][135]``) with 440 hold buffers, after 1,927 at the tree
stage (``r11m``: -2.1 ps, 52 and 1,723). The record's configuration now sets
``CLOCK_GATE_SLOT = 4.32``. Whether the slots let detailed routing end needs a
detailed routing of ``r11s``, which was not started: with ``r11m``'s run still
going on the same machine, neither would have ended within the session.

``r11m`` at the routed stage
----------------------------

``r11m``'s swap round (``5_4_eco``, threshold swaps alone), finishing and views
ran on its routed database with the 4 violations, to measure the record at
the routed stage: the round moved 856 cells one threshold faster for setup
and 57 slower for hold, and 7 drivers for slew. A partial sign-off run
(``signoff run`` on a copy of ``signoff/dre_record.toml`` pointing at
``r11m``, ``--only parasitics,slack,clocks,electrical,power,ir,routing``,
``build/signoff/dre_record_r11m_timing``, flow of commit 299df3c) gave:

- electrical: pass, no pin over the slew or capacitance limits (122 slew
  misses in record run 9);
- ir: pass, static drop 0.50% on VSS and 0.38% on VDD against 0.5% (0.81%
  and 0.84% in record run 9); estimates, since the banks have only a typical
  view;
- slack: setup -39.0 ps at SS from ``drain_valid`` to the enable of the copied
  gate ``_76117__clone_7`` (29 endpoints), as in ``r11c`` at global route: the
  enable now reaches several copies in each row, and a copy's clock pin
  switches early, ahead of its subtree; hold -8.1 ps at FF from
  ``row_address[4]`` to release bank 2's write address (14 endpoints). The
  drain inputs' hold, -25.6 ps in record run 9, is met;
- routing: fails on the router's 4 violations, which signoff's own reading
  finds on the copied gates' root wires;
- clocks: not finished when the session ended.

The gates' enable timing is the next miss to mend at the record: a copy's
enable arrives from ``drain_valid`` across the strip, while its clock comes
at the head of its subtree.

Enable and hold repairs, tried on ``r11m``'s routed layout
----------------------------------------------------------

The copies' enable misses were measured again in an OpenROAD session of
two threads that read sign-off's netlist, its SS extraction and the
record's SDC (``build/signoff/dre_record_r11m_timing``). With every gate
whose enable missed moved from ``ICGx1_ASAP7_75t_R`` to its LVT twin, the
worst setup went from -39.0 to -20.5 ps and the total from -470 to -121 ps.
At SS the gate's enable setup time is about 73 ps in RVT and 57 in LVT. The
ECO round now does this where ``ECO_GATE_SWAPS`` is 1 (the record).

A copy of ``r11m``'s routed database (variant ``r11x``) then took the round
with wires and no leaf split (``ECO_ROUTE=1``, ``ECO_CLOCK_SLEW=100000``):

.. list-table::
   :header-rows: 1

   * - constraints the round read
     - gates swapped
     - after the swaps
     - after ``repair_timing``
   * - the flow's SDC from global routing
     - 15
     - setup -20.5 ps, hold -8.1 ps
     - setup +0.2 ps (12 cells resized), 92 hold buffers
   * - the record's own SDC (``ECO_SDC``)
     - 28
     - hold -8.1 ps
     - setup -17.8 ps at ``_76117__clone_7/ENA`` (15 endpoints; 12 cells
       resized), 57 hold buffers, 620 nets opened

The flow's SDC counts the ports from the register that global routing's
tree put at the mean; sign-off and the record's own SDC count from the routed
tree's mean, which saw 28 gates miss where the flow's saw 15. The round now
reads the record's SDC. Its summary line after the swaps printed a worst
setup of -1,404.9 ps, while ``report_checks`` in the same state gave
-20.5 ps and ``repair_timing`` found 19 endpoints: that summary line is not
read. The trial's detailed routing, at 3 threads beside ``r11s``'s, was
stopped by a memory guard 24 minutes in, at 10% of its first pass.

Swaps and ``repair_timing`` do not close the copies' enables: the enable
crosses the strip from ``drain_valid`` to copies clocked about 175 ps before
the registers' mean. ``drain_valid`` now keeps 380 ps outside the record in
place of 420 (``constraints/dre_record_func.sdc``, ``signoff/dre_record.toml``,
``doc/floorplan.rst``), as ``cfg_clock_on`` keeps 260 ps for the root gate.
In top run 19 at SS, the top's path from ``record_valid`` reached the pin
about 304 ps after the record's registers' mean (the record's clock pin at
337.9 ps, record run 9's mean about 441 ps behind it). The top's path runs
through an ``INVx1_ASAP7_75t_R`` with a 259 ps slew, which its next run can
size. A design that closes at 420 ps registers ``drain_valid`` before the
row gates, one cycle more in the record; that is not built.

``r11s`` routed
---------------

``r11s``'s detailed routing ran from its global route at 12 threads, alone on
the machine but for two-thread analysis sessions, with the flow of commit
52f3d4f. It ended clean after 22 passes in 3 h 3 min (peak 27.0 GB), where
``r11m`` had stopped at its bound of 40 passes with 4 violations:

.. code-block:: text

   passes 0-10:  52482 15808 13850 2932 1435 1016 736 607 472 376 170
   passes 11-21: 52 29 19 19 16 16 16 14 14 14 0

After pass 15 the 16 left were on M3 beside the M2-to-M5 supply via stacks,
at x = 23.0, 28.4, 44.7 and 50.0 um (one strap pitch of 5.4 um apart), and 3
of them on copied gates' clock nets.

The ECO round (``5_4_eco``) then ran with the configuration of commit 3776c07:
the record's own SDC, with ``drain_valid`` at 380 ps, gate swaps, and repairs
with wires but no leaf split. Read on the routed extraction:

- before the round: setup -95.3 ps, hold -5.9 ps, 11 slew misses;
- no gate's enable was under 5 ps, so no gate was swapped;
- swaps: 1,055 cells one threshold faster for setup, 16 slower for hold;
- repairs: 9 buffers and 4 resized drivers for slew, 4 cells resized and 1
  cloned for setup, which ended at -2.5 ps on 6 endpoints
  (``u_input.word_bad[5][0]``), and 31 hold buffers;
- 49 cells changed, 484 nets opened for routing.

Its first detailed routing session stopped on DRT-1231 (a pin without an
access point, ``u_release.entry_length[10][3]`` beside a changed cell) in its
third pass, after 6,348 and 2,564 violations; the script opened that cell's
5 nets and ran the routing again.
The second and third sessions stopped the same way, each on another pin in
the same pass (6,391 and 2,568, then 6,441 and 2,562 violations), about 43
minutes each at 12 threads; the third was stopped when the session's time
ran short. ``r11s`` therefore has its clean routed database
(``5_3_fillcell.odb``) and the round's placed database
(``5_4_eco_placed.odb``), and no routed ECO round.

A copy of the clean layout (variant ``r11t``) took the round's swaps alone
(``ECO_ROUTE=0``): 1,053 cells one threshold faster for setup, 16 slower for
hold and 10 drivers faster for slew, no gate. It was finished
(``do-finish``). Neither ``r11s`` nor ``r11t`` has a sign-off run, so the
record's figures in the README are still record run 9's. The hold misses
before the round (-5.9 ps) need the round's delay cells, and so the round's
routing, which needs the DRT-1231 pins opened before its first session.

``make finish`` on a variant is no longer safe once the SDC or the
configuration is newer than the variant's synthesis: on ``r11t`` it began the
flow again from the floorplan, and was stopped; ``do-finish`` runs the
finishing steps alone.
