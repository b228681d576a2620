First placement of the partitions
=================================

Both partitions were placed on their first floorplans (``make place-dre_lane
place-dre_record``, 4 threads, slow corner, 1.0395 ns with 31.2 ps setup
uncertainty, 5% derates and a 40 ps repair margin). Figures are after detailed
placement unless marked.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - WNS (ps)
     - TNS (ps)
   * - ``build/flow/dre_lane`` (first)
     - 7fd9437
     - lane
     - -260.88
     - -64,750
   * - ``build/flow/dre_record`` (first)
     - 9f3fc36
     - record
     - -423.51
     - -72,106
   * - ``build/parser_flow_final``
     - 30655f8
     - lane
     - +34.40 (-33.58 at global placement)
     - 0
   * - ``build/record_flow`` (baseline on the second outline)
     - 64a2223
     - record
     - -193.75 (-542.69 at global placement)
     - -48,039
   * - ``build/record_flow_v9``
     - 8119cb6
     - record
     - -60.78 at global placement
     - -1,366

Lane
----

The worst path of the first run::

    Startpoint: u_parser.scan_rel[1]$_DFFE_PP_
    Endpoint: u_parser.scan_pos[11]$_SDFFCE_PP0P_
                                   -260.88   slack (VIOLATED)

Failing endpoints grouped by unit: parser 217 (worst -260.9 ps), copy engine
416 (worst -220.4 ps), lane top 106 (worst -36.3 ps). The parser's scanner read
a header at a byte-variable position of its window and added its length to
find the next header in one cycle. It now reads the header into a register in
one cycle and steps past it in the next, and the planner looks at the next
header while it is still in the checker so that no op is lost. The copy
engine's paths went away with its smaller source window. The lane then met
timing after repair and detailed placement; at global placement the worst
paths (-37 ps) are the window load select, whose valid flop drives about 1,000
window flops.

Record partition
----------------

At global placement of the baseline, 260 walker endpoints failed (worst
-545 ps), with the input buffer's row and word selects, 39 clock gate enables
and 512 beat data flops behind them. Global placement spent 540 to 880 ps in
buffer trees on select flops that reach the whole 12-row buffer. The selects
are now one-hot AND-OR trees with one flop per 64 bits, each outcome's next
state is formed beside the decision, and each word is checked as a possible
header when its row is written. The remaining paths at -60.8 ps start at
``mac_tready``, which reached the release buffer's read enables; that fix is in
progress and this run is not yet closed.

Not run
-------

No clock tree, hold repair or routing has been run on either partition, so the
hold buffer count at the bank inputs is not known yet.
