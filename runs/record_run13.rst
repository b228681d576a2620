Record run 13: port registers balanced at the tree stage
========================================================

Record run 13 lays the record partition out again from synthesis on the RTL of
commit 90eb760, with the flow of commit 4a1f398. Record run 12's databases were
not in this machine's build cache, so nothing of it could be reused. The run
changes the tree stage for record run 12's two open sign-off items:

- the port skew: 118.2 ps against 51.975 ps at SS, 1,014 of 9,459 port
  registers over;
- the static drop on VSS: 0.501% against the record's 0.5% share, at
  ``bank_clock_buffer_10``, which stood in the release banks' pin channel at
  (58.5, 233.3) um.

The figures are at the slow corner unless named otherwise. The tree stage's
figures come from placement's estimate with the clock wires taken as M5's,
as the stage itself takes them.

Where the port registers stood
------------------------------

A tree-stage run with ``PORT_SKEW_WINDOW`` empty wrote a copy of its database
at the point where the new step stands. An STA session on that copy read the clock arrival at
every register against ``mean_clock_arrival core_clk slow``, the number that
the SDC's port budgets count from:

- mean 407.4 ps;
- the 9,462 port registers (the registers that the data inputs reach, and those
  that reach the outputs, without ``core_clk`` and ``scan_en``) stood from
  41.7 ps before it to 119.9 ps after it;
- 4,543 of them were more than 35 ps from it.

The set is taken by ``clock_util::port_register_clock_pins``; on the placed
database it holds 9,459 registers, the count of record run 12's sign-off.

.. list-table:: registers by offset from the mean (10 ps bins, lower edge)
   :header-rows: 1

   * - offset (ps)
     - -50
     - -40
     - -30
     - -20
     - -10
     - 0
     - 10
     - 20
     - 30
     - 40
     - 50
     - 60
     - 70
     - 80
     - 90
     - 100
     - 110
   * - port registers
     - 28
     - 194
     - 80
     - 381
     - 574
     - 380
     - 1343
     - 1255
     - 1895
     - 1161
     - 695
     - 864
     - 432
     - 32
     - 27
     - 2
     - 119
   * - other registers
     - 2
     - 190
     - 0
     - 110
     - 874
     - 493
     - 229
     - 867
     - 874
     - 406
     - 422
     - 365
     - 177
     - 2
     - 58
     - 5
     - 1

Grouped by the synthesized gate above them, the offsets follow the gates:

- each gate's subtree is balanced in itself, about 75 ps from the gate's output
  to its registers;
- the gates' outputs stood from 116 ps before the mean to 19 ps after it, since
  the tree builder balances the registers under each gate but not the gates'
  clock pins against each other;
- the registers on the root gate's own tree (356 late port registers, 39 to
  120 ps) hang on leaves whose inputs stand up to 51 ps after the mean, behind
  about 57 ps of wire from their feed.

Balancing
---------

``clock_util::balance_ports`` (``flow/scripts/post_cts.tcl``, before the banks
are hung) works on nodes. A node is the clock pin of each synthesized gate and,
on the root gate's own tree, the input of each leaf buffer. The step:

1. takes the mean once and sets a level ``PORT_SKEW_LEVEL`` (40 ps) after it;
2. averages each node's registers, all of them, since every register counts
   into the mean;
3. gives an early node BUFx2 buffers at its input, fed from its own net, one
   for each measured step (22.5 ps);
4. takes buffers off a late node's chain first, and hangs a node that is late
   by more than half of ``PORT_SKEW_WINDOW`` (35 ps) without a chain on the net of
   its own tree whose arrival, with the wire, comes nearest to its target. Nets
   within ``PORT_SKEW_REACH`` (40 um) come first, and no net takes more than two
   nodes. The wire is scaled from the present feed's as the distance to the
   power 1.5;
5. measures again. Six passes are run, and the last one only measures.

Two earlier forms of the step were dropped, the first after a tree-stage run
and the second after a session on the copy:

- Each leaf's off-window port registers went onto a BUFx4f of their own, hung
  on an upper net of the tree (501 chains). The added loads slowed those nets,
  and the port registers ended from 59.3 ps before the mean to 203.7 ps after
  it.
- Each node was hung toward the mean itself, with the new feed's wire taken as
  equal to the old one's. The passes swung back and forth, and after four of
  them the port registers stood from 18.6 ps before the mean to 92.3 ps after
  it, with 2,352 beyond 35 ps.

The form kept converged in five passes: 163 chains and 276 buffers, 216 nodes
moved in the first pass and 2 in the fifth. The record's config comment gives
the settings (``flow/dre_record/config.mk``).

The banks are hung after the balancing, and the chains' nets are no longer
among their candidates. In a first run a bank hung on a chain's BUFx2 net stood
113 ps behind its registers. Without the chains the banks stand from 1.8 ps
behind to 51.8 ps ahead of their reference registers, against a lead of 40 ps.
Release banks 3 and 7 are the ones about 1 ps behind.

Each bank buffer now stands on the VSS M5 strap nearest its bank's clock pins,
clear of the banks and their rows' halo (``clock_util::strap_x``,
``BANK_CLOCK_STRAP_NET``):

- the release banks' buffers at x = 54.972 um, on the strap at 55.38 um, west of
  the pin channel;
- the context banks' buffers at 17.172 um.

The drop has not been measured on this layout.

The tree stage and global routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - record run 13
     - record run 12
   * - tree stage
     - 59 buffers and 2,002 hold buffers; setup -23.0 ps, hold +6.7 ps
     - 2,283 hold buffers; setup -39.0 ps
   * - global route
     - no overflow; setup -32.9 ps (TNS -319.4 ps); 240 hold buffers, then 92 at the banks
       (-2.0 ps to +10.0 ps at FF with 30 ps asked)
     - no overflow; setup -50.2 ps; 383 hold buffers, then 105 at the banks

The worst path at global routing runs from ``drain_valid`` into the enable of
a copied row gate (``_75709__clone_6/ENA``). An STA session on the global
route's database read, with placement's estimate and the clock wires as M5's:

- the port registers stand from 14.5 ps to 48.6 ps after
  ``mean_clock_arrival`` (420.4 ps), against 51.975 ps;
- every register's late arrival lies from 434.9 to 477.7 ps, and their own
  mean is 451.1 ps, so the registers stand on one side of the number that the
  budgets count from;
- with the platform's clock wire estimate (M2's resistance) in place of M5's,
  the latest reads 70.9 ps after the mean. The tree is routed on M4 and above.

The same session read setup -45.6 ps at the copied row gates' enables
(``_75695__clone_6/ENA``) and -31.8 ps at ``u_input.word_bad[1][5]``, with
placement's estimate for the signal wires.

Round 3 of record run 12 (``ECO_LATE_ROUND``, flow of commit 1ef707e) clocked
the twelve ``word_bad`` registers of word 5 about 40 ps later. They are port
registers, and 40 ps more would take them past the window. So the record
leaves that round. The ``Makefile`` keeps it for a level that names itself
there, and the record's config keeps its register list.

Detailed routing
----------------

Detailed routing started from the global route at 14 threads with the flow of
commit 4a1f398 (``make route-dre_record NUM_CORES=14``), alone on the machine
(peak 21.6 GB). After 3 h 55 min and 20 passes it still had 17 violations, with
a pass taking about 5 min, and it was still running when the session had to end.
So record run 13 has no routed database.

.. code-block:: text

   passes 0-9:   52732 15532 14063 2440 1436 978 719 565 487 370
   passes 10-19: 193 143 69 48 46 25 25 25 18 17

Record run 12 read 53083, 16147 and 14628 in its first three passes, and was
clean after 20.

Lane run 4
----------

Lane run 3's final database was not in the build cache either. The lane was laid
out again from synthesis with lane run 3's flow, since no lane setting has changed
since then (``make synth-dre_lane`` to ``grt`` at 4 threads, beside the record's
stages). At global routing:

- no overflow;
- setup +9.0 ps, from ``in_valid`` into a clock gate's enable;
- 215 hold buffers.

Its detailed routing needs about 27 GB, as the record's does, so it waits for the
record's.

Not yet run on record run 13
----------------------------

Detailed routing to the end, then ECO rounds 1 and 2, the finishing stage, the
views and the sign-off run. The port skew and the drop are not judged on this
layout until then.
