Verification
============

The reference model in ``model/`` is written from the specification and the
interface. It encodes test streams, decodes them and predicts the MAC output,
the packet stamps and the counters. ``model/gen_cases.py`` writes each case
under ``tests/cases/NAME/``, and the files there are generated and committed
with it. The self-checking testbench in ``tb/`` reads them with ``$readmemh``,
drives the ports of ``dre_top`` and compares what comes out.

Case files
----------

Every file holds one hexadecimal word per line, most significant digit first.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - fields, most significant first
   * - ``summary.hex``
     - 32 bits, 16 lines
     - 0: DMA beats; 1: MAC beats; 2: packets; 3: decoded bytes of all drained blocks; 4: ``COUNT_BLOCKS``; 5: ``COUNT_CRC_ERRORS``; 6: ``COUNT_OFFSET_ERRORS``; 7: ``COUNT_LENGTH_ERRORS``; 8: ``COUNT_STALE``; 9: ``COUNT_LOST``; 10: ``COUNT_RECORD_ERRORS``; 11: ``EXPECTED_SEQ`` to load before the first beat; 12: blocks in the case; 13 to 15: 0
   * - ``dma.hex``
     - 608 bits (152 digits)
     - ``gap[15:0]``, ``tdest[7:0]``, ``last[7:0]``, ``tkeep[63:0]``, ``tdata[511:0]``
   * - ``mac.hex``
     - 584 bits (146 digits)
     - ``flags[7:0]`` (bit 0 ``tlast``, bit 1 ``tuser``), ``tkeep[63:0]``, ``tdata[511:0]``
   * - ``packets.hex``
     - 96 bits (24 digits)
     - ``stamp[63:0]``, ``length[15:0]``, ``flow[7:0]``, ``flags[7:0]``
   * - ``blocks.hex``
     - 64 bits (16 digits)
     - ``seq[31:0]``, ``status[7:0]``, ``lane[7:0]``, ``decoded_length[15:0]``, one line per block in DMA order

``dma.hex`` lists the beats in the order the DMA hands them out. ``gap`` is the
least number of idle cycles before the beat. Beats of one lane keep their order;
a testbench DMA that interleaves may take the next beat of any lane whose
``dma_lane_ready`` allows it.
