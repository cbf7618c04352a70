spearmint-fec plan
==================

spearmint-fec decodes the super-FEC of one OTU3 line. A frame of 130,560 bits
holds 32 outer BCH(3860,3824) codewords (t = 3, GF(2^12)), re-encoded as 64
inner BCH(2040,1930) codewords (t = 10, GF(2^11)). We decode it with exactly
three iterations of an inner pass followed by an outer pass (I1, O1, I2, O2,
I3, O3). A line card carries eight of these decoders.

The block is built in ASAP7 as three levels: ``fec_slice`` (hardened once and
placed four times), ``fec_outer`` and ``fec_top``. The base revision closes at
1.0755 GHz (929.8 ps). Timing ECO rounds on the routed databases then take it
to 1.1146 GHz (897.1 ps) for OTU3e2.

This document is the specification. The reference model in ``model/``
implements it bit for bit, and where the two disagree the model is wrong.

Codes
-----

Both codes are binary, narrow-sense and shortened.

.. list-table::
   :header-rows: 1

   * - code
     - field polynomial
     - roots of the generator
     - t
     - parity bits
   * - inner BCH(2040,1930)
     - x^11 + x^2 + 1
     - α, α^3, ..., α^19
     - 10
     - 110
   * - outer BCH(3860,3824)
     - x^12 + x^6 + x^4 + x + 1
     - α, α^3, α^5
     - 3
     - 36

α is the class of x in each field. Both polynomials are primitive, and the
model checks this.

Frame and word order
--------------------

A frame is 3,264 words of 40 bits. Bit ``b`` of word ``w`` is frame bit
``40w + b``. Inner codeword ``i`` (0 to 63) is frame bits ``2040i`` to
``2040i + 2039``, so words ``51i`` to ``51i + 50`` carry it and no word holds
two inner codewords. Its bit ``n`` (0 to 2039) is frame bit ``2040i + n``.

Inner codeword storage
----------------------

An inner codeword is stored as 2,048 bits, storage bits ``s`` = 0 to 2047. Bit
``s`` is the coefficient of x^s of the received polynomial, so storage bits 0
and 2,047 both stand for α^0. Storage bit 0 is therefore always padding, and
the Chien search never evaluates it.

Storage bit ``s`` lies in row ``s div 128`` at bit ``s mod 128``, and in
half-row ``h = s div 64`` (0 to 31). Each half-row holds four side bits (bits
0 to 3 of the half-row) and a 60-bit block (bits 4 to 63).

Side bit ``q`` (0 to 127) is storage bit ``64 (q div 4) + (q mod 4)``.

.. list-table::
   :header-rows: 1

   * - side bits q
     - storage bits
     - use
   * - 0 to 7
     - 0 to 3, 64 to 67
     - padding, always 0
   * - 18 to 27
     - 258, 259, 320 to 323, 384 to 387
     - outer side bits 0 to 9
   * - 8 to 17 and 28 to 127
     - the other side bits
     - inner parity (110 bits)

The outer side bits lie in rows 2 and 3. The 110 parity positions give an
invertible 110 x 110 submatrix of the inner parity-check matrix, which the
model proves by its rank. Parity in the last 110 side bits would give rank 109.

The 2,040 bits of the codeword fill the storage bits that are not padding, in
order. Bit ``n`` is storage bit ``n + 4`` for ``n`` < 60 and ``n + 8`` for
``n`` ≥ 60. Row 0 thus takes words 0 to 2 of the codeword exactly (120 bits
around the padding), and rows 1 to 15 take the other 1,920 bits.

Interleaver
-----------

Outer codeword ``j`` (0 to 31) has positions ``p`` = 0 to 3859. Position
``p`` is the coefficient of x^(3859 - p), so the 36 parity bits (positions
3,824 to 3,859) come last and the encoder is an ordinary LFSR.

.. list-table::
   :header-rows: 1

   * - outer position p
     - inner codeword
     - storage bit
   * - ``60i + b`` (b < 60, i < 64)
     - ``i``
     - ``64j + 4 + b`` (half-row ``j``)
   * - ``3840 + k`` (k < 10)
     - ``2j``
     - side bit ``18 + k``
   * - ``3850 + k`` (k < 10)
     - ``2j + 1``
     - side bit ``18 + k``

Block ``i`` of outer codeword ``j`` is thus the block of half-row ``j`` of
inner codeword ``i``, and every inner codeword meets all 32 outer codewords.
The inverse map follows from the table. Outer parity fills bits 44 to 59 of
block 63 and all 20 side positions.

Encoding, for the model and the bench, places the 122,368 payload bits in
outer positions 0 to 3,823 of outer codewords 0 to 31 (codeword ``j`` takes
payload bits ``3824j`` onwards), computes the outer parity, and then solves
each inner codeword's parity from its other 1,930 bits.

Decoding
--------

Both decoders follow the same rules. A pass decodes every codeword of its
kind once, from the bits that the previous pass left.

1. Syndromes. ``S_k = r(α^k)`` for odd ``k`` up to ``2t - 1``, and
   ``S_2k = S_k^2``.
2. Berlekamp-Massey, binary and inversionless, ``t`` steps:

   ::

      Λ = 1, B = 1, L = 0, γ = 1
      for r = 0 .. t-1:
          Δ = Σ_{i=0..min(L, 2r, t)} Λ_i · S_(2r+1-i)
          Λ' = γ·Λ + Δ·x·B
          if Δ ≠ 0 and L ≤ r:
              B = x·Λ ; L = 2r + 1 - L ; γ = Δ
          else:
              B = x²·B
          Λ = Λ'

   ``L`` is the locator degree. Λ is kept to degree ``t``, which loses nothing
   while ``L`` ≤ ``t``. ``L`` never falls, so once it exceeds ``t`` the
   codeword has failed, whatever Λ becomes. ``L`` can reach ``2t − 1`` (19 and
   5).
3. Chien search. A position is a root when Λ vanishes at the inverse of its
   locator: α^(-s) for inner storage bit ``s``, α^(-(3859 - p)) for outer
   position ``p``. The inner search evaluates ``s`` = 1 to 2047 and the outer
   search ``p`` = 0 to 3859.
4. The codeword fails when ``L`` > ``t``, when the number of roots differs from
   ``L``, or (inner) when a root is a padding bit (storage bits 1 to 3 and 64
   to 67). A failed codeword is left unchanged in that pass. Otherwise every
   root's bit is inverted.

A codeword with all syndromes zero has ``L`` = 0 and no roots, and passes.

Counters and interrupt
----------------------

- Every applied flip is counted once, as a bit corrected to one (its old value
  was 0) or to zero (its old value was 1), in every pass. A bit that one pass
  flips and a later pass flips back counts once in each direction.
- An outer codeword that fails in O3 counts one uncorrectable codeword. Inner
  failures are not counted, since O3 may still correct the payload.
- Each outer codeword that fails in O3 sets the decoder-failure interrupt.

Schedule
--------

Each slice has one inner engine, and ``fec_outer`` has one outer engine. A
pass decodes all codewords of one frame once, and a cycle never mixes two
codewords.

.. list-table::
   :header-rows: 1

   * - pass
     - positions per cycle
     - cycles per codeword
     - cycles per pass
   * - inner, in each slice (16 codewords)
     - P = 32
     - 64
     - 1,024
   * - outer (32 codewords)
     - 128
     - 31
     - 992

A free-running counter divides time into slots of 1,088 cycles, a third of a
frame period. The counter starts at 0 in the first cycle after the line reset
ends.

- A frame takes its turn in the SRAMs only when its 3,264th word has been
  written. It is ready at the first slot boundary after its last row write has
  reached the SRAMs.
- A frame starts in the first ready slot that lies 3, or 5 or more, slots after
  the previous frame's start. A distance of 4 would give the inner engines two
  frames in one slot.
- From its start the frame takes six consecutive slots for I1, O1, I2, O2, I3
  and O3. An inner pass starts at its slot boundary. An outer pass starts its
  first syndrome cycle δ cycles after its slot boundary.
- The tx framer sends the frame as 3,264 words without a gap, from 8 cycles
  before the slot boundary seven slots after its start. That boundary ends
  the slot that follows O3's, so O3's last flips land early in the slot before
  the send. The 8 cycles cover the path from the last input word to its row
  write (5 cycles), which can make a frame miss a slot boundary and then wait
  one more slot for the start rule.

With D_I and D_O the cycles from a pass's last syndrome cycle to its last
write-back, the outer pass may start only after the inner pass before it has
written back, and the next inner pass meets the last outer codewords (30 and
31) in row 15 of local codeword 0 in its cycle 60. So

    D_I − 64 + lead ≤ δ ≤ 96 + 60 − D_O − 1

where ``lead`` is how many cycles the outer engine's block reads lead its first
syndrome cycle. The first estimates (D_I = 114, D_O = 55, lead = 5) gave
55 ≤ δ ≤ 100. The RTL's latencies, measured at the partition ports, are:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - source
   * - D_I
     - 122 (up to 127 at the top's ports, ten flips in the last codeword)
     - syndrome 6, Berlekamp-Massey 20, hand-off 1, Chien 73, decision 2,
       ten rows 20
   * - ``fec_outer``, last beat to last flip
     - 47
     - syndrome 3, Berlekamp-Massey 6, Chien and root count 38
   * - return path and slice read-modify-write
     - 7 to 10
     - top registers and queue, slice edge and write
   * - lead
     - 8
     - first ``xb_`` read to the first beat

The first outer read must follow the last inner write-back, which lands up to
1,153 cycles after the inner pass start, so δ ≥ 74. The flips of outer
codewords 30 and 31 must land before the next inner pass reads row 15 of local
codeword 0, so δ ≤ 98. ``fec_top`` sets δ = 86, the middle of the window.
The window rests on these latencies, so any pipeline register added to an
engine must be checked against it.

O3 has no inner pass after it, and its flips meet the send instead. The flips
of outer codeword 31 are on the slice ports by cycle δ + 1,048 of O3's slot,
which is cycle δ − 40 of the next slot, and the bench sees them in the SRAM
at most 13 cycles later. The send starts with ``tx_go`` in cycle 1,071 of that
next slot and reads its first row two cycles later. ``fec_top`` asserts that
no flip command for a frame's SRAM reaches the slice ports in the 24 cycles
before its ``tx_go`` (enough for a full queue of four read-modify-writes) or
during its send. This holds for δ ≤ 1,087, so only the window above bounds δ,
and both of its ends are safe. The bench's ``o3_tail`` frames put the last
flips of O3 in row 15 of inner codewords 0, 3 and 63. At δ = 86 the last of
them is written 1,014 cycles before ``tx_go``, and row 15 of inner codeword 0
is read 1,065 cycles after its last flip. The margins are 12 cycles larger at
δ = 74 and 12 smaller at δ = 98. Starting the send a slot earlier, at the end
of O3's own slot, would read row 15 of inner codeword 0 in cycle 32 of the
next slot, before the flips of codeword 31 land for any δ above about 60.

A frame's last word leaves at most 12 slots (13,056 cycles) after its last
word arrived, so at most 16,320 cycles after its first word when the input
has no gaps. Counted exactly, ready comes at most 1,093 cycles after the last
word, the start at most one slot later, and the last output word 7 slots and
3,263 cycles after the start less the 8 cycles of lead, which gives 13,052,
or 16,315 from the first word. The five SRAMs of a slice are used in turn, one
frame each from its first input word to its last output word, and this bound
is what makes five enough.

Storage
-------

Inner codeword ``i`` lives in slice ``i mod 4`` as local codeword
``k = i div 4``, in rows ``16k`` to ``16k + 15`` of the frame's SRAM. Frame
``n`` since reset uses SRAM ``n mod 5`` in every slice. An early ``rx_sof``
restarts the frame in the same SRAMs.

Every SRAM is single-port and serves one role at a time: input writes, inner
pass, outer pass or output reads. A read-modify-write of a row is atomic: no
other write to that row falls between its read and its write, since half-rows
``j`` and ``j + 1`` share a row and the flips of consecutive outer codewords
would otherwise overwrite each other. Reads may fall between them, and the
inner engine may interleave two of its own read-modify-writes on different
rows.

Partition interfaces
--------------------

Every partition port but ``clk``, ``scan_en`` and the chain ends is registered
at the partition edge. Latencies below count from the cycle in which a command
is on the partition's input ports to the cycle in which the answer is on its
output ports.

``fec_slice``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``wr_en``, ``wr_sram``, ``wr_row``, ``wr_data``
     - in
     - 1, 3, 8, 128
     - row write from the rx framer
   * - ``rd_en``, ``rd_sram``, ``rd_row``
     - in
     - 1, 3, 8
     - row read for the tx framer
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 128
     - read data, exactly 4 cycles after ``rd_en``
   * - ``xb_en``, ``xb_flip``, ``xb_sram``, ``xb_row``, ``xb_sel``, ``xb_mask``
     - in
     - 1, 1, 3, 8, 2, 128
     - outer-pass command: a read (``xb_flip`` = 0) or a read-modify-write
       that inverts the bits set in ``xb_mask``
   * - ``xb_valid``, ``xb_data``
     - out
     - 1, 64
     - read data, exactly 4 cycles after the read. ``xb_sel`` = 0 gives row
       bits 63:0, 1 gives 127:64, and 2 gives the side fields of both halves
       (bits 67:64 in 7:4 and 3:0 in 3:0, zero above). 3 is not used
   * - ``pass_start``, ``pass_sram``
     - in
     - 1, 3
     - one-cycle pulse that starts an inner pass on one SRAM
   * - ``pass_busy``
     - out
     - 1
     - high from 2 cycles after the start until the pass's last write-back is
       in the SRAM
   * - ``stat_ones``, ``stat_zeros``
     - out
     - 4, 4
     - bits corrected to one and to zero by the row writes of one cycle, in
       all five SRAMs (at most 13), a fixed 3 cycles after those writes
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1
     - clock, synchronous reset, scan

Rules that the top keeps:

- At most one command per port group per cycle. ``wr_``, ``rd_``, ``xb_``
  reads and the inner pass never address the same SRAM in one cycle.
- Two ``pass_start`` pulses are at least 1,024 cycles apart, which the slot
  schedule gives.
- ``xb_`` reads are served at once and never wait. ``xb_`` read-modify-writes
  are queued in the slice (depth 4) and applied in order in free SRAM cycles,
  after the inner engine's own accesses.
- An assertion in the slice fails when the inner engine reads a row while an
  ``xb_`` read-modify-write to that row is queued or under way.

``fec_outer``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cw_valid``, ``cw_first``, ``cw_tag``, ``cw_data``
     - in
     - 1, 1, 5, 128
     - one beat of 128 positions. A codeword is 31 consecutive beats, the
       first with ``cw_first``. Bit ``b`` of beat ``c`` is position
       ``128c + b``, and beat 30 carries positions 3,840 to 3,859 in bits
       19:0 with zeros above. ``cw_tag`` is the codeword number ``j``.
   * - ``flip_valid``, ``flip_tag``, ``flip_pos``
     - out
     - 1, 5, 12
     - one flip of codeword ``flip_tag`` at position ``flip_pos``
   * - ``stat_done``, ``stat_fail``, ``stat_tag``
     - out
     - 1, 1, 5
     - the codeword is decoded, after all its flips; ``stat_fail`` marks a
       failure
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1
     - clock, synchronous reset, scan

Codewords may follow each other without a gap. The engine accepts one every
31 cycles and keeps their results in order.

Floorplan and sizes
-------------------

Utilization is cell area (taps included, fill and decap excluded) plus SRAM
area over core area, as OpenROAD-flow-scripts sizes a core, and is 56% in each
partition on the placed scan netlist. The first synthesis and placement gave
these outlines (run record "Trial netlist").

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - placed cell area
     - die (um)
     - contents
   * - ``fec_slice``
     - 30,649
     - 5,153 um2 and 7,022 um2 of SRAM
     - 105.6 x 211.2 (2:1)
     - five SRAMs of 16.72 x 84 um, never turned: only R0, R180, MX or MY,
       since the fins and gates of the process run one way. Four stand along
       the south edge in two facing pairs with a logic strip running north
       between each pair (the 84 um pin edge is the west edge in MX and the
       east edge in R180, with the read data pins at its north end), and the
       fifth stands in the north-east corner in MX, facing the engine;
       syndromes, Berlekamp-Massey and Chien search above the pairs; all
       signal pins on the west 64 um of the north edge
   * - ``fec_outer``
     - 19,135
     - 2,989 um2
     - 74.52 x 74.52
     - ``cw_`` pins west, ``flip_`` pins east, the rest south
   * - ``fec_top``
     - 13,887 and the partitions
     -
     - 462 x 308 (3:2)
     - slices along the south with 12 um channels, slices 2 and 3 mirrored;
       ``fec_outer`` centred 12 um above them; the top's logic in the band
       between, rx framer west, tx framer east, register file north

The four slices and three channels take 458.4 um of the top's width, and a
slice, a channel and ``fec_outer`` take 297.7 um of its height.

About 900 east-west signals pass ``fec_outer``: the write data to slices 2
and 3, the read data of slices 0 and 1 on their way to the tx framer, the
crossbar lanes of slices 2 and 3 on their way to the funnel, and the flip
masks. They run in the 12 um channel below it, in the strip above it and on
M6 over it, which its abstract leaves open. No cell is placed in the channel
or the strip. Global routing after detailed placement overflowed 7,503 times
after five rounds with cells allowed there (run T7's netlist) and 666 times
without (run T8), with 5% less wire.

Slices 0 and 3 keep their pins at the die's corners, so that the top's logic
that serves each slice spreads along the band instead of crowding the centre.
Turned to bring those pins towards the centre (slices 0 and 2 mirrored
instead of 2 and 3), the same netlist overflowed 9,310 times after five rounds
against 7,503 and needed 25 rounds against 22 to clear, for 5% less wire. The
crossbar lanes of slices 0 and 3 run about 200 um to ``fec_outer`` and the
write bus runs the die's width to slice 3, which the repeaters in the band
carry within the top's 65% of the period.

Slice size
----------

The specification plans about 22,000 cells for a slice at P = 32, the
smallest parallelism it allows. The slice is larger, and we now plan it at the
size of its synthesized netlist, which has 30,709 cells with the five SRAMs,
5,598 of them flip-flops, and 4,630 um2 of standard cells. After placement,
repair, the clock tree and routing it has 34,585 standard cells, 2,942 taps
and 55,319 fill and decap cells. The figures come from run R6 on the RTL of
commit ``f3f1a28``, the frozen RTL, and areas are from the slow-corner Liberty
files. The first synthesis, on earlier RTL, gave 30,649 cells (run record
"Trial netlist"). The outlines above were sized from placed area, so they
stand.

.. list-table:: Synthesized slice, run R6
   :header-rows: 1

   * - instance
     - module
     - cells
     - flip-flops
     - area (um2)
   * - ``u_chien``
     - ``fec_inner_chien``
     - 8,489
     - 1,609
     - 1,455
   * - ``u_bm``
     - ``fec_inner_bm``
     - 8,172
     - 922
     - 1,065
   * - ``u_corrector``
     - ``fec_inner_corrector``
     - 4,463
     - 1,363
     - 719
   * - ``u_flip_queue``
     - ``fec_slice_flip_queue``
     - 2,059
     - 691
     - 324
   * - ``u_router``
     - ``fec_slice_router``
     - 2,038
     - 95
     - 225
   * - ``u_stats``
     - ``fec_slice_stats``
     - 1,971
     - 116
     - 260
   * - ``u_syndrome``
     - ``fec_inner_syndrome``
     - 1,817
     - 258
     - 289
   * - edge registers and pass control
     - ``fec_slice``
     - 1,661
     - 544
     - 284
   * - 34 clock gates
     - ``fec_clock_gate``
     - 34
     -
     - 9
   * - 5 SRAMs
     - ``fec_sram``
     - 5
     -
     - 7,022 (outline)
   * - total
     -
     - 30,709
     - 5,598
     - 4,630 and the SRAMs

The estimate had no split by unit. Four units carry most of the registers
(4,585 of the 5,598 flip-flops), and together (23,183 cells) they exceed the
whole estimate.

- Chien search. The 32 positions are evaluated in eight groups of four, each
  with its own 40 constant multipliers. Every group keeps its own copy of the
  eleven locator coefficients and passes it to the next group a cycle later,
  so no coefficient drives more than four positions. The copies take 960
  flip-flops, the registered sums 352 and the alignment of the zero flags 112.
- Berlekamp-Massey. Sixteen GF(2^11) multipliers serve both cycles of a step,
  and their operands are registered (308 flip-flops) so that no select lies in
  front of a multiplier. The syndrome line takes another 297.
- Corrector. Two banks of ten root entries (760 flip-flops) let the next
  codeword's search run during write-back, and two 128-bit row slots with the
  corrected row and its mask take 512 more.
- Flip queue. Four queued 128-bit masks and the corrected row take 640
  flip-flops.

The registered multiplier operands and the pipelined Chien sums and zero
detection were added when the first placement missed timing (run record
"Trial netlist"). P stays at 32. A larger P adds Chien groups, widens the
syndrome weights and the root entries and leaves the solver as it is, so it
can only add cells.

Registers, clock gates and SRAMs are counted by their instance names.
Synthesis flattens the slice and numbers its other cells, so each of these is
counted with the unit of most of the cells it connects to. About 3,300 cells
connect to more than one unit. Most lie on the 128-bit paths between the
router, corrector, flip queue, counters and edge registers, so those counts
hold to a few hundred cells. About 600 border the Chien search or the
Berlekamp-Massey solver.

.. list-table:: Routed slice, run R6 (standard cells, without taps and fill)
   :header-rows: 1

   * - instance
     - cells
     - logic
     - flip-flops
     - buffers and inverters
     - hold buffers
     - clock tree
     - area (um2)
   * - ``u_chien``
     - 8,862
     - 6,131
     - 1,609
     - 709
     - 58
     - 355
     - 1,626
   * - ``u_bm``
     - 7,853
     - 6,099
     - 922
     - 610
     - 12
     - 210
     - 1,123
   * - ``u_corrector``
     - 4,817
     - 2,486
     - 1,363
     - 421
     - 208
     - 339
     - 877
   * - ``u_flip_queue``
     - 2,361
     - 993
     - 691
     - 320
     - 193
     - 164
     - 415
   * - ``u_router``
     - 2,999
     - 981
     - 95
     - 1,396
     - 499
     - 28
     - 315
   * - ``u_stats``
     - 1,930
     - 1,622
     - 116
     - 153
     - 7
     - 32
     - 268
   * - ``u_syndrome``
     - 1,855
     - 1,469
     - 258
     - 64
     - 16
     - 48
     - 317
   * - edge registers and pass control
     - 3,874
     - 675
     - 544
     - 1,151
     - 1,353
     - 151
     - 504
   * - clock gates
     - 34
     -
     -
     -
     -
     -
     - 9
   * - total
     - 34,585
     - 20,456
     - 5,598
     - 4,824
     - 2,346
     - 1,327
     - 5,454

The flow adds 3,881 standard cells to the synthesized slice. Most are hold
buffers, and about 1,300 of those lie between the input ports (mostly
``wr_data`` and ``xb_mask``) and the edge registers, because the inputs have a
minimum delay of 0 and the registers' clock comes through the tree. The clock
tree column counts the tree's buffers and its dummy loads.

``make cell-count`` prints such a table for the synthesized netlist of
``COUNT_LEVEL`` (``fec_slice`` by default) or for the netlist in
``COUNT_NETLIST``, with the taps and fill of a DEF that lies beside it.

Port budgets
------------

The top's ports take the shares of the locked limits in ``func``: ``rx_*`` and
``tx_*`` 40% of the line period, ``s_axi_*`` 55% and ``irq`` 50% of the AXI
period, every other port 50% of its clock. In ``shift`` every port has 50% of
10 ns. Every partition port but ``clk``, ``scan_en`` and the chain ends is
registered at the partition's edge, and the partitions' own configurations
give 65% of the period to the outside and 35% to the inside: 604.4 ps and
325.4 ps at 929.8 ps.

Partition boundaries
~~~~~~~~~~~~~~~~~~~~

The split above closes each partition on its own, but the top's routed
figures do not fit it. We measured every partition pin of the clean build of
release 1.0 flat (``flow/boundary_budget.tcl``), counting the latest arrival
at SS from the partition registers' mean early clock arrival and the earliest
at FF from their mean late arrival, as setup and hold capture on those edges.

.. list-table:: Slice inputs on the clean build of release 1.0 (worst of four instances)
   :header-rows: 1

   * - port group
     - latest arrival, SS
     - earliest arrival, FF
     - slowest edge, SS
     - hold cells behind the pins
   * - ``xb_mask``
     - 722.3 ps
     - +15.1 ps
     - 264.8 ps
     - 574
   * - ``wr_data``
     - 690.6 ps
     - +2.3 ps
     - 270.3 ps
     - 552
   * - ``wr_row``, ``wr_sram``
     - 613.3 ps
     - -0.9 ps
     - 265.6 ps
     - 48
   * - the other twelve groups
     - 583.6 ps or less
     - -32.6 to +7.2 ps
     - 257.3 ps or less
     - 81

We draw three conclusions from these figures.

- The top delivers the mask and write data later than the 604.4 ps that the
  slice was closed to, and with edges up to 270 ps, while the slice's view was
  written with an ideal edge. Through the views the top read these paths up to
  73.7 ps better than flat timing. The top now holds the edge at every
  partition data input to 200 ps, which each view sets as the pin's
  ``max_transition``. Each view is written twice, still without a driving
  cell: with every data input at 200 ps for its setup arcs, and with each
  port group at the fastest edge that the top gave it at that corner (FF's
  for the typical view) for its hold arcs, since a slow edge is the worst
  case for setup and the best one for hold. The top then repairs its own
  lanes against the true arcs. The tables are generated by ``tools/port_budget.py``
  into ``constraints/fec_slice.budget.tcl`` and ``fec_outer.budget.tcl``, with
  the maximum and minimum input delays that the measured arrivals give (worst
  arrival plus 10 ps, and best arrival less 5 ps). The partitions' own SDCs
  keep the 65% split until a rebuild shows that the top cannot close its
  lanes.
- The earliest arrivals at FF lie between -32.6 and +15.1 ps, so a minimum
  input delay taken from the top's real figures would remove no hold cell.
  The 1,255 hold cells behind the slice's inputs (4.5 a bit on the mask and
  4.3 on the write data) pay for the port registers' place on the slice's
  tree, 24 and 18 ps after the slice's mean arrival at FF (41 and 36 ps at
  SS), plus 8 ps of hold uncertainty and the flow's 10 ps margin. Each costs about 30 ps at SS
  on the input path. Moving the port registers earlier on the slice's tree is
  the remaining lever on that side.
- ``write_timing_model`` takes no OCV derate: views written with and without
  the SDC's derates are identical. A view therefore reads a boundary path
  better than flat timing by about 5% of the partition's internal clock
  latency and data path (260 ps and up to 215 ps at SS for a slice input,
  157 ps and about 40 ps at FF for a slice output). The project check
  ``make view-gap`` compares, for every partition pin of the top, the setup
  slack at SS and the hold slack at FF through the views with the flat
  figures, and fails where a view reads better by more than 25 ps in setup or
  15 ps in hold. On release 1.0 it failed on 1,183 pins in setup (worst
  73.7 ps, ``u_slice3/wr_data[0]``) and passed in hold (worst 13.3 ps). The
  top's closure keeps at least these margins on partition paths: its ECO aims
  30 ps over zero in setup and 15 ps in hold at FF on paths launched in a
  partition.

Launch and capture across a boundary share only the clock port. The top's own
tree hangs behind a chain of delay stages at the port and the slices' clocks
behind their own trunk, so the whole insertion delay on both sides is derated
and no reconvergence credit is given (0.0 ps on the worst path through every
slice's pins on release 1.0). We tried hanging the top's tree from the slice
root, which would share about 200 ps at SS and give about 20 ps back. After
the tree the top's registers came 64 ps after the slices' at SS, and once two
delay stages in the slice branch had lined the two up at SS, the top stood
45 ps after the slices at FF. The top's tree is mostly wire and the slice
branch mostly cells, so their delays scale differently between the corners,
and the chain of cells on the top's side is what keeps the two corners
together. The shared trunk would trade the credit for a skew miss at FF
across every boundary, so it was not kept.

Closure margins
---------------

The base revision closes at 929.8 ps with at most 15% SLVT cells at every
level. The ECO period is 32.7 ps shorter with the same 27.9 ps setup
uncertainty, so every path with less than 32.7 ps of base slack must be sped
up on the routed database, with at most 3% of a level's instances changed and
SLVT at most 35% of its cells after every round.

Because the RTL cannot change after freeze, RTL freeze is confirmed only after
a trial ECO on each level's routed base database reaches 897.1 ps within the
3% changed-instance and 35% SLVT limits. A path that the trial cannot close is
fixed in the base design (pipelining, logic or placement), and the trial is
repeated on the new database.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - line
     - ``clk``
     - 929.8 ps (897.1 ps after the ECO)
     - 10 ns
   * - AXI
     - ``axi_clk``
     - 1,859.6 ps, half the line clock (1,794.2 ps after the ECO)
     - 10 ns

The device makes ``axi_clk`` from the line clock's source, with each rising
edge on a rising edge of ``clk``, so both are timed together and crossings
between them are synchronous paths. The SDC adds 20 ps of uncertainty between
them. Setup uncertainty is 3% of the period (27.9 ps and 55.8 ps, kept after
the ECO), hold uncertainty 8 ps, and derates 5% on cells and nets and 10% on
the SRAMs, whose Liberty view is typical only.

The partitions' timing views are written without a driving cell, because
``write_timing_model`` would count it into every arc, so they read each input
with an ideal edge. A slow edge at a partition pin therefore costs time inside
the partition that sign-off through the views does not see (run T16e4: 38 ps
behind a 190 ps edge at ``u_slice0/xb_mask[52]``), and flat timing reads
these paths 40 to 63 ps worse than the views. A BUFx12f halfway to each of
the 18 partition input pins with an edge over 100 ps and under 120 ps of
slack through the views left the router at 171 violations in the crowded band
above the slices (run T16e5a), so the ECO stage does not place them and
these paths stay open in flat timing.

Both resets are active low and synchronous to their own clock, since ASAP7's
scan flip-flops have no asynchronous reset. ``fec_top`` stretches ``rst_n``
over the partition edge registers and the ``stat_`` pipeline, so the line reset
lasts 16 cycles after ``rst_n`` is sampled high. With cycle 0 as the first
cycle in which ``rst_n`` is high, the partitions leave reset in cycle 4 (cycle
5 behind their edge registers), and the top's line logic, the receive port and
the counters leave it together in cycle 16. A frame taken in cycle 16 thus
finds every unit behind the port running, and nothing is taken earlier.

Modes: ``func`` holds ``scan_en`` at 0 by case analysis, and ``shift`` leaves
it free and runs both clocks at 10 ns. Every level has full scan. A chain is
clocked by one clock only, and clock gates are ICG cells behind
``fec_clock_gate`` with the test enable on ``scan_en``.

Scan
----

Synthesis maps every register to DFFHQN, which has a scan twin, and the
floorplan stage swaps each for the SDFH of the same drive and Vt. After global
placement the chains are stitched by location, one chain per clock: the flops
are taken in bands of 32 rows running away from the chain's head, snaking
east and west, and each QN drives the next SI. SDFH has only QN, so every link
inverts, and the shift simulation counts the inversions. The last QN drives the
tail port through a buffer.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
   * - 0 to 3
     - ``clk``
     - ``scan_in[i]``, slice *i*, ``scan_out[i]``
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``fec_outer``, the top's line registers, ``scan_out[4]``
   * - 5
     - ``axi_clk``
     - ``scan_in[5]``, the top's AXI registers, ``scan_out[5]``

The chain ports of the top stand on the west edge below the rx pins, except
those of slices 2 and 3, which stand on the east edge below the tx pins, next
to their slices. From the west edge, ``scan_in[3]`` missed setup into slice 3
by 315 ps in ``func`` (run T7), since each slice's view times its chain input
at the line period.

The flow leaves ``scan_en`` free, so that hold repair after the clock tree also
covers the SI paths, and times its setup over five line periods (two of
``axi_clk``), since it only moves at the 10 ns test clock, where sign-off gives
it 5 ns from the port to every register. Sign-off holds it at 0 in ``func``.

Clock trees
-----------

Each level builds its own tree with BUFx8 and BUFx12 in LVT, estimated on M5
(about 19 ohm/um against the platform's 51 for clock wires). The SRAMs' clock
pins are taken off the clock net before the tree is built and joined to the
nearest leaf of the ungated register tree after it, because the tree builder
would otherwise clock them from a macro tree well ahead of the registers. The
SDC is then read again with propagated clocks, so that the port budgets follow
the tree's mean arrival, and setup and hold are repaired with 10 ps of margin.

The partitions' views carry their insertion delay as clock tree paths, and
each view is written with a file that gives the mean latency of the
partition's registers (``fec_slice``: 260.0 ps at the slow corner and
157.4 ps at the fast one, with an ideal edge at its pin). The top's tree
builder clocks the ``fec_outer`` pin ahead of the top's own line registers by
its clock tree paths. The four slices get a clock branch of their own
(``flow/fec_top/slice_clocks.tcl``), because the tree builder drove three of
them from one leaf over up to 150 um of wire in run T7, and the slow edges at
two of their pins added 35 ps inside those slices: slices 1 and 3 then arrived
58 and 60 ps ahead of the top's registers at the slow corner and 35 and 14 ps
at the fast one. The branch is a BUFx12 trunk from the ``clk`` port along the
channel above the slices, a root between the middle two pins, two taps midway
between the outer and inner pins and a driver beside each pin, so every slice
sees the same stages and wire. A chain of BUFx4 stages then delays either the
slices' branch or the top's tree until the slices' registers (pin arrival plus
the view's mean latency) meet the mean of the top's registers at the slow
corner; at the fast corner they then agree within 2 ps (run T8). The AXI clock
reaches no partition, so its tree is delayed as a whole by a chain of buffers
at the ``axi_clk`` port, sized from the difference of the two clocks' mean
register arrivals, and crossings between the clocks keep their timing. Both
chains are set again on the routed database, from extracted parasitics
(``eco/clock_balance.tcl``), because routed wire moves the long trees and not
the compact chains.

At the top, the tree builder balances the gated trees against the free one
only coarsely (up to 57 ps at the tree step in run T8), and after routing
the free tree's two halves stood 95 ps apart. After the tree, every clock gate whose
registers are more than 12 ps early gets BUFx4 stages in front of it, and a
leaf whose registers spread over more than 60 um is split
(``flow/fec_top/gate_balance.tcl``). The ECO stage does the same for the
free tree's branches and the gated trees on the routed database, before the
two chains. The top's tree is built without the
double-spacing rule, because the partitions' clock pins stand two M5 tracks
from their neighbours, and every partition is placed where its M4, M5 and M6
tracks fall on the top's.

Routed, the top's register tree comes out far later than the tree step
estimates (run T12: 768 ps mean at the slow corner after the first global
route, against 611 ps at the tree step), because its trunk nets between the
corners of ``fec_outer`` detour over ``fec_outer`` and along the crowded band
below it, while the compact chains and the short branch to ``fec_outer`` do
not move. The top routes its clock nets on M5 and above, which gave the best
setup of M4, M5 and M6 on T12's tree, and the procedure of
``eco/clock_balance.tcl`` runs on the first global route as well as on the
routed database (``flow/fec_top/grt_repair.tcl``). It also lines up
``fec_outer``, whose registers (pin arrival plus the view's mean latency) are
given BUFx4 stages at its pin when they are early.

Lined up by their means, single register pairs across a boundary can still
stand far apart, because each level's port registers sit anywhere in its own
spread (run T16e4: the tx framer's row registers 64.5 ps after the slices'
row registers at the slow corner). Each partition therefore writes, beside
its views, the mean latency of the registers behind each of its ports
(``flow/port_latency.tcl``), and the post-route pass of the ECO stage holds
every register of the top that talks to a partition pin within 30 ps of the
registers behind that pin. A late register's slowest clock buffer with an
edge over 40 ps goes up one size, and the clock buffer ahead of the most late
registers then takes its input from the net ahead of its driver, where no
boundary register behind it ends up more than 30 ps early.

Power grid
----------

The partitions have rails on M1 and M2 and straps on M5 and M6, with the M6
straps as their supply pins. The SRAMs' M4 rails run east to west and are
joined from the M5 straps. The top adds M7 straps over its whole core, which
drop onto the partitions' M6 pins, and a mesh on M8 (1.8 um straps, 10 um
pitch for each rail) and M9 (10 um pitch for each rail, so that every 16 um
bump pad covers a strap of its own rail). Sign-off feeds each partition's
power in at its centre, so the drop there depends on how far the current
runs along M8. With M8 at 20 um the top's VSS drop was 2.20% (run T8), and
with 10 um it was 1.31% (run T9). Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and
between M8 and M9 0.114 um, to keep the via arrays at the rule deck's spacing.
