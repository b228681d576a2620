Sustained workload
==================

The sustained workload is a capture of 32 UDP flows on a 400GbE link, cut into
blocks as the recording side of the appliance would cut it. It runs the simple
IMIX (64, 576 and 1,500-byte frames, 7:4:1 by count). We use it to derive the
lane rate before the RTL, and the testbench runs it to measure
``decoded_bytes_per_kcycle`` and to record the activity for power.
``model/workload.py`` builds it and ``model/gen_cases.py`` writes it as the
``workload`` case.

Traffic
-------

Flow i (0 to 31) has flow number (37 i + 5) mod 128, so 32 of the 128 flows are
used and they are spread over the whole range. Every flow sends frames of one
size:

.. list-table::
   :header-rows: 1

   * - flows i
     - frame
     - frames a train
   * - 0 to 17
     - 64 bytes
     - 1 to 12
   * - 18 to 27
     - 576 bytes
     - 1 to 6
   * - 28 to 31
     - 1,500 bytes
     - 1 to 2

Frames arrive in groups of 12, seven small, four medium and one large, in an
order shuffled per group. Each size keeps sending frames of one flow for a
train, whose length is drawn uniformly from the range above, and then moves to a
flow of that size drawn uniformly (it may be the same one). The draws come from
Python's ``random.Random(400)`` in the order of ``capture()``. The workload has
176 groups, so 2,112 frames.

A frame is stored without its FCS, which the MAC adds. Frame n of flow i
(counting from 0) contains, with multi-byte fields in network order:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 5
     - destination MAC
     - 02:00:00:00:01:i
   * - 6 to 11
     - source MAC
     - 02:00:00:00:02:i
   * - 12 to 13
     - EtherType
     - 0x0800
   * - 14 to 33
     - IPv4 header
     - 0x45, TOS 0, total length (frame - 14), identification (1000 i + n) mod 65536, 0x4000 (DF), TTL 64, protocol 17, header checksum, source 10.1.i.1, destination 10.2.i.1
   * - 34 to 41
     - UDP header
     - source port 49152 + i, destination port 5001, length (frame - 34), checksum 0
   * - 42 to 45
     - frame number
     - n
   * - 46 to end
     - flow pattern
     - bytes 0 onward of the pattern of flow i

The pattern of flow i is fixed. Byte j is bits 23 to 16 of x(j+1), where
x(0) = i + 1 and x(k+1) = (1103515245 x(k) + 12345) mod 2^31. It does not
compress within a frame, as encrypted or compressed application data would
not, so a frame compresses only against an earlier frame of its flow in the same
block. Between two frames of one flow only the identification, the IPv4
checksum and the frame number change.

Stamps are in nanoseconds. The first frame follows a running stamp of
0xFFFFF000, so the stamps carry into bit 32 after about 4 us. Each frame's
delta is its wire time at 400 Gb/s, ceil((frame + 24) x 8 / 400), plus an idle
gap that is 0 for half the frames and 1 to 24 ns otherwise. The link load is
then about 55%. Frames 96, 193, 290 and so on (every 97th) carry the capture
error flag.

Records and blocks
------------------

Each frame becomes one record: the 8-byte record header, the frame with its
first 32 bytes XOR-coded against the flow's context, and zeros up to a multiple
of 8 bytes. The context of every flow is cleared at the start of each block,
so a flow's first frame in a block is stored as it is, and every later one has
mostly zeros in its first 32 bytes.

Records are packed in arrival order into blocks of at most 4,096 decoded bytes,
and a record never crosses a block. When the encoded block comes out longer
than 4,096 bytes, its last record moves to the next block. The block's stamp is
the stamp of the frame before its first record (0xFFFFF000 for the first
block), and block n goes to lane
n mod 4. The workload gives 212 blocks from sequence number 0, 53 a lane, of
2,600 to 4,080 decoded bytes (3,613 on average), 765,952 decoded bytes in all.

Encoder rule
------------

The encoder is a greedy LZ parse of each block on its own. At every position it
looks up the last 48 earlier positions that start with the same four bytes,
takes the longest match (the nearest on a tie), and otherwise moves on by one
byte. Three rules are added for the lane:

- A match shorter than 16 bytes is sent as literals.
- A literal run longer than 255 bytes is cut into pieces of 240 bytes.
- A match longer than 255 bytes is cut so that every piece but the last ends
  its sequence on a multiple of 16 decoded bytes.

These rules belong to the format on the recording side. The decoder accepts any
parse, so a stream from another encoder still decodes correctly, at a rate that
depends on its sequence lengths. The cost is a few percent of compressed size,
as the next table shows (``python3 model/workload.py --rate`` with the options
given):

.. list-table::
   :header-rows: 1

   * - encoder
     - options
     - compressed bytes
     - of decoded
     - B per op at 16
   * - plain greedy, shortest match 4
     - ``--minimum-match 4 --align 1``
     - 510,740
     - 66.7%
     - 14.99
   * - shortest match 16
     - ``--minimum-match 16 --align 1``
     - 523,861
     - 68.4%
     - 15.42
   * - shortest match 16, cuts on whole ops (the rule)
     - none
     - 524,141
     - 68.4%
     - 15.50

So the rule costs 13,401 bytes (2.6%) of compressed size against the plain
parse. Most of the compressed size is the first frame of each flow in a block,
and the 1,500-byte frames are nearly always the first of their flow.

Lane rate
---------

The lane writes one op a cycle. An op holds at most ``LANE_BYTES`` decoded
bytes of at most two sequences. A sequence of L bytes (literals and match) takes
ceil(L / ``LANE_BYTES``) ops alone, and the next sequence joins its last op when
the whole of it fits in the room left. We count the ops of every block with this
rule and share each op among the records whose bytes it carries. The table is
the output of ``python3 model/workload.py --rate``. Sequences are counted with
the record in which they start.

.. list-table::
   :header-rows: 1

   * - frame
     - records
     - record bytes
     - sequences a record
     - mean sequence bytes
     - ops a record at 16
     - B per op at 14
     - B per op at 15
     - B per op at 16
   * - 64
     - 1,232
     - 72
     - 1.62
     - 36.6
     - 5.41
     - 12.22
     - 12.76
     - 13.30
   * - 576
     - 704
     - 584
     - 3.37
     - 175.9
     - 37.09
     - 13.32
     - 14.61
     - 15.75
   * - 1,500
     - 176
     - 1,512
     - 6.78
     - 231.3
     - 94.58
     - 13.36
     - 14.98
     - 15.99
   * - all
     - 2,112
     -
     -
     -
     -
     - 13.20
     - 14.49
     - 15.50

The 5,555 sequences are 17 to 288 bytes long (median 130), and none is 16 bytes
or less, so the joining of two sequences in one op is never needed on this
workload. It matters for streams from a plain encoder, and for the ``history``
case. Every sequence also takes at least two ops, so the parser's header walk,
which takes two cycles a sequence, keeps pace (see :doc:`lane`).

With ``LANE_BYTES`` = 16 the lanes need 49,427 ops for 765,952 bytes, which is
15.50 B per cycle and meets the required 14. The same stream gives 14.49 at 15
and 13.20 at 14, so a width of 14 would miss the requirement. Note that the
encoder's cuts are chosen for 16, which flatters the width of 16 slightly.

Per lane, from ``python3 model/dre_model.py workload`` (which decodes
``tests/cases/workload/dma.hex``), with the rate that the bench run
``+test=workload`` measured beside it (the bench check in
``build/verif/mutants``, RTL of commit 0bbebed):

.. list-table::
   :header-rows: 1

   * - lane
     - blocks
     - decoded bytes
     - sequences
     - ops at 16
     - B per op
     - measured B per kcycle
   * - 0
     - 53
     - 193,464
     - 1,447
     - 12,509
     - 15.47
     - 14,697
   * - 1
     - 53
     - 191,544
     - 1,357
     - 12,338
     - 15.52
     - 14,551
   * - 2
     - 53
     - 191,912
     - 1,378
     - 12,377
     - 15.51
     - 14,579
   * - 3
     - 53
     - 189,032
     - 1,373
     - 12,203
     - 15.49
     - 14,360

Four lanes at 15.50 give 62.0 B per cycle. One transfer a cycle on each path
carries, for this workload:

- the DMA input, 92.4 decoded bytes per beat (68.4% compressed);
- the drain, 63.6 decoded bytes per row, because the last row of a block is
  part full;
- the MAC, 65.0 decoded bytes per beat.

The drain is the nearest limit, and it stays above the lanes' 62.0, so the
derivation puts ``decoded_bytes_per_kcycle`` near 62,000 less the start and the
end of the run, against the required 56,000.

The op count leaves out whatever the lane spends per block beyond its ops (the
header, and an ``op_last`` without bytes). One such cycle per block would give
49,639 cycles and 15.43 B per cycle. It also leaves out input FIFO stalls, the
order of the drain and the start of the run, where the first row drains only
after the first block has decoded.

Measured rate
-------------

The bench run ``+test=workload`` measures 58,189 decoded bytes per kcycle, with
the lanes at 14,697, 14,551, 14,579 and 14,360. This is the bench check of
``signoff run signoff/dre_top.toml --only bench,mutants`` in
``build/verif/mutants``, on the RTL of commit 0bbebed. That is 4% above the
required 56,000 and 6% under the derived 62.0 B per cycle. Every lane stays
above 14 B per cycle. The run and the earlier figures are recorded in
``runs/bench_throughput.rst``.
