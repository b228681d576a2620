First synthesis and the choice of LANE_BYTES
============================================

The first synthesis of both partitions ran in the flow (``make synth-dre_lane
synth-dre_record``, Yosys with the ABC speed script onto ASAP7 slow-corner
libraries, clock gates inferred, before scan) on the RTL of commit 7fd9437 for
the lane and 9f3fc36 for the record partition.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2, macros in)
     - planned cells
   * - ``dre_lane``
     - 66,067
     - 8,766
     - 117
     - 11,621
     - 24,000
   * - ``dre_record``
     - 48,234
     - 10,267
     - 101
     - 9,302
     - 20,000

From the synth_stat report of the lane::

     8766 2.56E+03   DFFHQNx1_ASAP7_75t_L
     8017  701.327   NAND2x1_ASAP7_75t_R
     7626  889.497   OA211x2_ASAP7_75t_R
       16 3.67E+03   fakeregfile_64x64

A generic Yosys count per unit of the lane gave the input FIFO 8,714 cells, the
parser 13,293, the copy engine 28,430 (CRC 4,256 of it) and the drain 1,543.
The FIFO alone holds 4,600 flops for its eight 577-bit beats.

Cause and action
----------------

The plan's sizes do not cover the function it asks for: a flop FIFO of eight
beats, a byte-aligned parser over a two-beat window, two sequences per op, a
64-byte history with one-cycle pattern repeat and two CRC words a cycle. We
kept the function and removed what was not needed:

- the FIFO no longer stores ``tkeep`` (512 flops and their read mux);
- the copy engine uses one source window per op and splits the rare op whose
  two matches both reach past the recent register (copy engine 28,430 to
  22,508 generic cells);
- the CRC folds one or two words through one 128-input matrix (4,256 to 2,637).

After these changes and the timing work the lane maps to 62,013 cells and the
record partition to 44,352 (runs ``build/parser_flow_final`` and
``build/record_flow_v9``, RTL of commits 30655f8 and 8119cb6). The whole design
is therefore well above the planned 126,000 cells; this is open.

LANE_BYTES
----------

``LANE_BYTES`` stays at 16. Rate comes first, and the workload's derived lane
rate (``python3 model/workload.py --rate``) is 13.20 bytes a cycle at 14, 14.49
at 15 and 15.50 at 16. The measured lane rate at 16 is 14.4 to 14.7 bytes a
cycle (bench run ``+test=workload``), about 6% under the derived figure, so a
width of 15 would measure under 14. The width therefore cannot be used to steer
the cell count toward 126,000.
