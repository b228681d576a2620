Clock trees and global routing
==============================

The plan asks for one tree per partition behind its root gate, banks clocked
about 40 ps ahead of the registers that drive them, and a top tree balanced
against the partitions' own latency, with 595 ps of insertion delay and 100 ps
of skew across the hierarchy. We built the trees with the tree builder and the
flow's own hooks (``flow/scripts/cts_prepare.tcl``, ``post_cts.tcl`` and
``clock_util.tcl``) and judged each change at the tree stage and at global
routing. All figures are at the slow corner from the flow's logs, with
placement parasitics unless global routing is named. Figures that involve the
banks rest on their typical-only view and are estimates.

Lane
----

The first tree used BUFx12 throughout, sized on M5's resistance, with the banks
taken off the builder's macro tree and hung on the register tree through
buffers of their own. Hold repair then needed 6,453 buffers, 5,721 of them on
scan inputs: the chains had been stitched by location before the tree, so
neighbours in a chain sat on different gated branches, and the on-chip
variation of their unshared clock paths exceeded the flop's clock-to-output
delay. Stitching the chains again after the tree, one clock net after another,
cut the hold buffers to 1,505.

The record then showed that the root gate itself was slow. The wrapper's ICGx1
drove the root buffer at about 150 ps of slew, and the root gate's enable
missed setup by 106 ps. The root gate is now sized to ICGx4 in the flow, and
leaf clusters of 30 sinks save a level.

.. list-table::
   :header-rows: 1

   * - lane tree
     - hold buffers
     - setup WNS
     - hold WNS
   * - BUFx12, M5 wires, banks on own buffers, chains by location
     - 6,453 (5,721 on scan inputs)
     - +34.2
     - +9.8
   * - chains stitched again by clock net after the tree
     - 1,505
     - +29.7
     - +9.3
   * - root gate ICGx4, clusters of 30 sinks (``build/flow/dre_lane``)
     - 1,159
     - +29.7
     - +9.8

The setup figures include the 40 ps margin that stands for revision B's
period. The lane's slow view, written without the clock pin's driving cell,
gives 337 ps to the earliest register and 452 ps to the latest.

Record
------

.. list-table::
   :header-rows: 1

   * - record tree
     - hold buffers
     - setup WNS
     - hold WNS
   * - chains by clock net, ICGx1 root gate
     - 801
     - -78.4
     - +7.6
   * - root gate ICGx4, clusters of 30, ``cfg_clock_on`` budget 260 ps
     - 198
     - +35.9
     - +5.2

The two worst paths of the first tree were the root gate's enable (-106 ps)
and ``mac_tready`` into ``mac_tkeep`` (-89 ps), where hold repair had put a
123 ps delay cell on the shared input. The root gate is clocked at the head of
the tree, about half a period ahead of the registers from which the port
budgets count, so ``cfg_clock_on`` now keeps 260 ps of the period at both
partitions (``constraints/*_func.sdc``, ``signoff/*.toml``). The record's slow
view gives 380 ps to the earliest register and 579 ps to the latest.

Banks ahead of their registers
------------------------------

Each bank's buffer hangs on the tree net whose arrival comes nearest to
40 ps before the mean arrival at the registers that launch into the bank, at
most two banks on a net and within 150 um. In the lane the banks came out
between 13 ps behind and 41 ps ahead of their registers, most of them within
10 ps. The tree offers no net at the right arrival near most banks, so the
40 ps lead is not met. Only eight hold buffers went to bank inputs in the
first lane tree, against 2,304 bank input pins.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - layer reduction
     - overflow
   * - lane
     - 25% (platform)
     - 19 (M4 7, M5 12) after 30 iterations
   * - lane (``build/flow/dre_lane``)
     - 20%
     - 0; usage M2 59%, M3 52%, M4 56%, M5 25%, M6 42%
   * - record
     - 20%
     - about 8,800 vertical gcells after 10 iterations
   * - record
     - 10%
     - 75 gcells after 10 iterations, up to 200 wires against a capacity of
       1 at the release banks' pin edge

The record's overflow lies between its two macro columns, at 140 to 220 um.
Each column shares its write and read buses among its macros, so those nets
run the column's height right along its pin edge, where the macros and their
M5 straps leave no vertical track. The record's floorplan now keeps a 4.32 um
strip free of cells along each column's pin edge (``RECORD_PIN_CHANNEL``).

With that strip the record routed globally without overflow after 28
iterations (usage M2 46%, M3 73%, M4 33%, M5 46%, M6 12%). Its tree on the new
placement needed 402 hold buffers, with +11.7 ps of setup and +9.7 ps of hold
slack after the tree.

Top
---

.. list-table::
   :header-rows: 1

   * - top tree
     - partitions' registers
     - top's registers
     - hold buffers
     - setup WNS
   * - partitions on the builder's macro tree
     - not measured
     - about 1,133 ps, behind 141 delay buffers
     - 2,511
     - -593
   * - own trunk without repeaters
     - about 880 ps
     - 519 ps
     - 4,265
     - -553
   * - trunk with repeaters every 180 um, 7 pad buffers
     - 683 ps
     - 519 to 673 ps
     - 2,678
     - -530
   * - repeaters every 60 um, MAC ports level with the record's pins
       (``build/flow/dre_top``)
     - 776 ps
     - 595 to 749 ps
     - 2,659
     - -508

The builder put the five partition pins on its macro tree with the top's
nineteen clock gates, held the top's registers back by 141 delay buffers to
the latency in the partitions' views, and kept the buffers that placement's
repair had put on the long clock net. The flow now takes the partition pins
off the builder's tree and feeds them from a trunk of its own: a BUFx24 at the
port, repeaters along the way and a BUFx12 at each pin. The top's registers
are then held back by a chain of BUFx12 until they arrive with the mean of
the partitions' registers, read from the partitions' slow views. Without
repeaters, the 450 um trunk to the record took 1.1 ns. With repeaters every
180 um, the trunk's delay was mostly wire, which does not scale with the
corner as the pad chain does, and the fast corner then missed hold at the
record's inputs by 125 ps; repeaters every 60 um keep the delay in the cells.

What fails at the top after the tree are the scan ports in the functional
mode: ``scan_out[9]`` at -508 ps and the partitions' ``scan_in`` pins. The
partitions' views carry their scan paths whatever the mode, and the chains'
ends lie far from their ports. No functional path of the top fails at the
tree stage.

The insertion delay across the hierarchy comes out at about 780 ps against
595, and the spread between the partitions' own earliest and latest registers
alone (115 ps in the lane, 200 ps in the record) exceeds the 100 ps of skew.
The partitions' trees are deep because each of the synthesized clock gates
drives its own subtree, of up to five levels for the FIFO's 512-flop enables,
below a macro tree of four levels. Cloning those gates by location, so that
every gate drives one leaf cluster, is the change that the next pass needs.

Global routing of the top ends after 30 iterations with about 2,800 edges of
overflow (5,300 at 20 iterations), all in and around the 6.48 um channel
between lane 1 and the record strip, on the context port's nets. The record's
context pins lie 40 to 100 um above the corridor line and face that channel
instead of the corridor. Two tries to route on regardless, with
``-allow_congestion``, stopped in the stage's own incremental routes (GRT-0116,
then EST-0005), so the top has no detailed routing in this pass. The pins
belong within the corridor's span, on M4 and M6.
