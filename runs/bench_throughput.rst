Sustained workload throughput
=============================

The figure ``decoded_bytes_per_kcycle`` comes from the bench run
``+test=workload`` (``signoff run signoff/dre_top.toml --only bench``). The
window runs from the edge that takes the first DMA beat to the edge that takes
the last MAC beat, since the last drained row is not seen at the ports.

.. list-table::
   :header-rows: 1

   * - RTL
     - workload
     - credits
     - figure
     - lanes (bytes per kcycle)
   * - 64a2223 without the credit change
     - 53 blocks
     - 8
     - 50,981
     - 13,701, 12,421, 11,842, 13,015
   * - 64a2223
     - 53 blocks
     - 12
     - 54,046
     - 14,525, 13,168, 12,554, 13,798
   * - 64a2223
     - 212 blocks
     - 12
     - 56,981
     - 14,392, 14,249, 14,277, 14,062
   * - 30655f8
     - 212 blocks
     - 12
     - 58,207
     - 14,702, 14,556, 14,584, 14,365
   * - 0bbebed
     - 212 blocks
     - 12
     - 58,189
     - 14,697, 14,551, 14,579, 14,360

Cause and fix
-------------

The first figure was 9% under the 56,000 required. The lanes together can
write about 62 bytes a cycle, so the drain, which carries at most one 64-byte
row a cycle, had to run nearly every cycle. It ran about 80% of cycles,
because the drain chain's credit loop (the lane's three-cycle read, two chain
stages, two or three cycles in the record partition's input buffer and the
credit's return) takes 10 to 12 cycles and only 8 credits covered it. With 12
credits and a 12-row input buffer the figure rose to 54,046, and a run with 15
credits gave the same figure, so credits no longer limited it.

The rest was start-up: the first row drains only once the first block has
arrived and decoded, 283 cycles after the first beat, which was 8% of a
53-block window. The workload was made four times longer (212 blocks, 765,952
decoded bytes), as a sustained measurement should be, and the figure rose to
56,981. The later parser and record changes brought it to 58,207, and the drain
controller's extra decision cycle, which leaves two idle rows between blocks,
to 58,189, with every lane above the 14 bytes a cycle that the specification requires.

The margin over 56,000 is 4%. The parser loses four to five cycles between
blocks, which is the next place to gain.
