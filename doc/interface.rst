spearmint-fec interface
=======================

``fec_top`` takes one OTU3 line as a stream of 40-bit words, decodes each frame
as the plan specifies, and sends the decoded frame on a second stream of the
same format. An AXI4-Lite slave gives the correction counters and the
decoder-failure interrupt. All times below are in cycles of the clock named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - line clock, 929.8 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - line reset, active low, synchronous
   * - ``rx_data``
     - in
     - 40
     - ``clk``
     - received word
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - ``rx_data`` holds a word
   * - ``rx_sof``
     - in
     - 1
     - ``clk``
     - with ``rx_valid``: the word is the first of a frame
   * - ``tx_data``
     - out
     - 40
     - ``clk``
     - decoded word, 0 when ``tx_valid`` is low
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - ``tx_data`` holds a word
   * - ``tx_sof``
     - out
     - 1
     - ``clk``
     - the word is the first of a frame
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, half the line clock, rising edges on rising edges of
       ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - register reset, active low, synchronous
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - decoder-failure interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6
     - ``clk``, ``axi_clk``
     - scan chains: 0 to 3 through slices 0 to 3, 4 through ``fec_outer`` and
       the top's line-clock registers, 5 through the top's AXI registers

Receive stream
--------------

A word is taken in every cycle in which ``rx_valid`` is high. ``rx_sof`` is
read only with ``rx_valid``. Gaps in ``rx_valid`` may fall anywhere, and a
frame is complete when its 3,264th word has been taken.

- A word with ``rx_sof`` always starts a new frame as word 0.
- An ``rx_sof`` before the current frame is complete (early) abandons that
  frame. Its words are never decoded or sent, and the new frame reuses its
  SRAMs.
- Between frames the decoder waits for ``rx_sof``. Words without ``rx_sof``
  there are dropped, so a frame whose ``rx_sof`` is missing is dropped whole,
  and a late ``rx_sof`` simply starts its frame later.
- The input must not deliver complete frames closer than 3,264 cycles apart
  from start to start.

Transmit stream
---------------

Each complete frame is decoded and sent once, in arrival order, as 3,264
consecutive words with ``tx_valid`` high and ``tx_sof`` on the first. Frames
that arrive back to back leave back to back. The frame's words carry the
decoded bits in the same layout as the input. The last word of a frame leaves
at most 13,056 cycles after its last input word.

Registers
---------

Byte addresses, 32-bit registers. Addresses are decoded in full, so an
unaligned address is another address. Reads of other addresses return 0.
Writes to other addresses, to read-only registers or to the counters are
ignored, with OKAY, also during the line reset. Bits that the table does not
name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``VERSION``
     - RO
     - 0x0001_0000
     - design revision
   * - 0x04
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``DEC_FAIL``, set by each outer codeword that fails in O3
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``DEC_FAIL`` onto ``irq``
   * - 0x10
     - ``CORR_ONES``
     - RC
     - 0
     - bits corrected to one, in every pass
   * - 0x14
     - ``CORR_ZEROS``
     - RC
     - 0
     - bits corrected to zero, in every pass
   * - 0x18
     - ``UNCORR_CW``
     - RC
     - 0
     - outer codewords that failed in O3

RC counters are cleared by their read and stop at 2^32 − 1. ``IRQ_STATUS`` and
``IRQ_ENABLE`` use only byte lane 0, and only where ``s_axi_wstrb[0]`` is set.
``irq`` is ``DEC_FAIL`` and its enable, registered.

AXI4-Lite protocol
------------------

- Write: ``s_axi_awready`` and ``s_axi_wready`` are high together for one
  cycle, in the cycle after one in which both ``s_axi_awvalid`` and
  ``s_axi_wvalid`` are high, the readies are low and no write response is
  waiting. ``s_axi_bvalid`` follows in the next cycle and holds until
  ``s_axi_bready``.
- Read: ``s_axi_arready`` is high in every cycle in which no read response is
  waiting and the AXI reset is not active. ``s_axi_rvalid`` follows the
  address in the next cycle and holds, with its data, until ``s_axi_rready``.
- Reads and writes are independent, and both may complete in one cycle. A read
  of ``IRQ_STATUS`` or ``IRQ_ENABLE`` in the cycle of a write to it returns the
  value from before the write.
- A ``DEC_FAIL`` event in the cycle of its write-1-to-clear leaves the bit set.
- A counter read in the cycle of an increment loses nothing and counts nothing
  twice: each flip is returned by exactly one read, the one that follows it or
  a later one. Increments from the four slices and ``fec_outer`` in one cycle
  all count. A counter read clears its counter when its address is taken, so
  its count is lost if ``axi_rst_n`` drops the response.
- A pass's flips, and an O3 failure's count and ``DEC_FAIL``, reach the
  registers after the start of the pass's slot and before the end of the slot
  that follows it.

Resets
------

``rst_n`` alone:

- From the first edge at which ``rst_n`` is sampled low, every frame in flight
  is discarded, the counters are cleared, and no word is taken. ``tx_valid``,
  ``tx_sof`` and ``tx_data`` are 0 from one cycle later, since the tx
  registers lie at the east edge, far from ``rst_n``.
- The line reset lasts 16 cycles after ``rst_n`` is sampled high. With cycle 0
  as the first cycle in which ``rst_n`` is high, words in cycles 0 to 15 are
  ignored, ``rx_sof`` included, and cycle 16 is the first in which a word is
  taken. A frame whose ``rx_sof`` falls in cycles 0 to 15 is dropped whole,
  because its later words carry no ``rx_sof``. A one-cycle ``rst_n`` has the
  same effect.
- Everything behind the receive port and the counters leaves reset by cycle
  16, so a frame that starts in cycle 16 is decoded and counted in full.
- A counter read is answered by the clock edge that takes its address (an
  ``axi_clk`` edge, which is also the ``clk`` edge that ends a line cycle). At
  the first edge that samples ``rst_n`` low it returns the count from before
  that edge with OKAY. At every later edge up to the one that ends cycle 15 it
  completes with SLVERR (``rresp`` = 2), returns 0 and clears nothing. If
  ``rst_n`` falls again before cycle 16, a counter read at that edge also
  completes with SLVERR. From the edge that ends cycle 16 it is answered as
  usual. Other registers always answer as usual.
- An O3 failure found before the edge that first samples ``rst_n`` low can
  still set ``DEC_FAIL`` up to the next ``axi_clk`` edge. No later event of a
  discarded frame is raised.

``axi_rst_n`` alone:

- From the first ``axi_clk`` edge at which it is sampled low, every ready and
  valid output of the AXI port and ``irq`` are 0, and ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` return to 0. A transaction under way is dropped.
- An address presented at the first edge that samples ``axi_rst_n`` low is not
  taken and clears nothing.
- Decoding and the counters go on. ``DEC_FAIL`` events at edges that sample
  ``axi_rst_n`` low are lost.
- The ready outputs are registered, so with cycle 0 as the first ``axi_clk``
  cycle in which ``axi_rst_n`` is high, they are still 0 in cycle 0 and the
  port accepts a transfer from cycle 1. A valid raised in cycle 0 is taken in
  cycle 1.
