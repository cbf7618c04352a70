// Top level of the super-FEC decoder: framers, scheduler, crossbar and registers.
module fec_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sof,
  output logic [39:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sof,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // OUTER PASS TIMING
  // The first beat of an outer pass reaches fec_outer DELTA cycles after its
  // slot boundary. The crossbar takes XB_LEAD cycles from its start pulse to
  // that beat, 8 of them from the first xb_ read on the slice ports.
  // The first read must follow the last inner write-back of the slot before,
  // which ends up to 1,153 cycles after the inner pass start (ten corrections
  // in the last codeword), so DELTA >= 74. The flips of outer codeword 31
  // leave fec_outer 45 to 47 cycles after its last beat and reach the slice
  // ports 7 to 10 cycles later. Those in blocks 0 to 3 must be written before
  // the next inner pass reads row 15 of local codeword 0 in its cycle 60, so
  // DELTA <= 98.
  localparam int DELTA = 86;
  localparam int XB_LEAD = 11;

  // SEND TIMING
  // The transmit framer puts its first word out TX_LEAD cycles after its
  // start pulse. The scheduler gives the pulse so that the first word leaves
  // SEND_AHEAD cycles before the send slot's boundary. Without that lead, a
  // frame that follows the one before by a single idle cycle can leave 16,323
  // cycles after its first word, since the five cycles from the last word to
  // its row write can make it miss a boundary and then wait a slot for the
  // start rule.
  localparam int SLOT_CYCLES = 1088;
  localparam int TX_LEAD = 9;
  localparam int SEND_AHEAD = 8;

  // LINE RESET
  logic       live;
  logic [3:0] slice_rst_n;
  logic       outer_rst_n;

  fec_line_reset u_line_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .live        (live),
    .slice_rst_n (slice_rst_n),
    .outer_rst_n (outer_rst_n)
  );

  // SLICE PORTS
  logic [3:0]        wr_en;
  logic [2:0]        wr_sram;
  logic [7:0]        wr_row;
  logic [127:0]      wr_data;
  logic [3:0]        rd_en;
  logic [2:0]        rd_sram;
  logic [7:0]        rd_row;
  logic [3:0]        rd_valid;
  logic [3:0][127:0] rd_data;
  logic [3:0]        xb_en;
  logic [3:0]        xb_flip;
  logic [3:0][2:0]   xb_sram;
  logic [3:0][7:0]   xb_row;
  logic [3:0][1:0]   xb_sel;
  logic [127:0]      xb_mask;
  logic [3:0]        xb_valid;
  logic [3:0][63:0]  xb_data;
  logic [3:0]        pass_start;
  logic [2:0]        pass_sram;
  logic [3:0]        pass_busy;
  logic [3:0][3:0]   stat_ones;
  logic [3:0][3:0]   stat_zeros;

  // OUTER PORTS
  logic         cw_valid;
  logic         cw_first;
  logic [4:0]   cw_tag;
  logic [127:0] cw_data;
  logic         flip_valid;
  logic [4:0]   flip_tag;
  logic [11:0]  flip_pos;
  logic         stat_done;
  logic         stat_fail;
  logic [4:0]   stat_tag;

  // RECEIVE
  logic frame_done;

  fec_rx_framer u_rx_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .live       (live),
    .scan_en    (scan_en),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sof     (rx_sof),
    .wr_en      (wr_en),
    .wr_sram    (wr_sram),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .frame_done (frame_done)
  );

  // SCHEDULE
  logic       outer_go;
  logic [2:0] outer_sram;
  logic       outer_last;
  logic       tx_go;
  logic [2:0] tx_sram;

  fec_scheduler #(
    .OUTER_GO (DELTA - XB_LEAD),
    .SEND_GO  (SLOT_CYCLES - TX_LEAD - SEND_AHEAD)
  ) u_scheduler (
    .clk        (clk),
    .live       (live),
    .frame_done (frame_done),
    .pass_start (pass_start),
    .pass_sram  (pass_sram),
    .outer_go   (outer_go),
    .outer_sram (outer_sram),
    .outer_last (outer_last),
    .tx_go      (tx_go),
    .tx_sram    (tx_sram)
  );

  // CROSSBAR
  logic uncorrectable;

  fec_crossbar u_crossbar (
    .clk           (clk),
    .live          (live),
    .scan_en       (scan_en),
    .outer_go      (outer_go),
    .outer_sram    (outer_sram),
    .outer_last    (outer_last),
    .pass_start    (pass_start),
    .pass_sram     (pass_sram),
    .xb_en         (xb_en),
    .xb_flip       (xb_flip),
    .xb_sram       (xb_sram),
    .xb_row        (xb_row),
    .xb_sel        (xb_sel),
    .xb_mask       (xb_mask),
    .xb_valid      (xb_valid),
    .xb_data       (xb_data),
    .pass_busy     (pass_busy),
    .cw_valid      (cw_valid),
    .cw_first      (cw_first),
    .cw_tag        (cw_tag),
    .cw_data       (cw_data),
    .flip_valid    (flip_valid),
    .flip_tag      (flip_tag),
    .flip_pos      (flip_pos),
    .stat_done     (stat_done),
    .stat_fail     (stat_fail),
    .stat_tag      (stat_tag),
    .uncorrectable (uncorrectable)
  );

  // TRANSMIT
  fec_tx_framer u_tx_framer (
    .clk      (clk),
    .live     (live),
    .scan_en  (scan_en),
    .go       (tx_go),
    .go_sram  (tx_sram),
    .rd_en    (rd_en),
    .rd_sram  (rd_sram),
    .rd_row   (rd_row),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_sof   (tx_sof)
  );

  // STATISTICS AND REGISTERS
  logic [5:0] add_ones;
  logic [5:0] add_zeros;
  logic       add_uncorrectable;

  fec_stat u_stat (
    .clk               (clk),
    .live              (live),
    .stat_ones         (stat_ones),
    .stat_zeros        (stat_zeros),
    .uncorrectable     (uncorrectable),
    .add_ones          (add_ones),
    .add_zeros         (add_zeros),
    .add_uncorrectable (add_uncorrectable)
  );

  fec_regfile u_regfile (
    .clk               (clk),
    .live              (live),
    .add_ones          (add_ones),
    .add_zeros         (add_zeros),
    .add_uncorrectable (add_uncorrectable),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq)
  );

  // PARTITIONS
  fec_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0]),
    .wr_en      (wr_en[0]),
    .wr_sram    (wr_sram),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en[0]),
    .rd_sram    (rd_sram),
    .rd_row     (rd_row),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[0]),
    .xb_en      (xb_en[0]),
    .xb_flip    (xb_flip[0]),
    .xb_sram    (xb_sram[0]),
    .xb_row     (xb_row[0]),
    .xb_sel     (xb_sel[0]),
    .xb_mask    (xb_mask),
    .xb_valid   (xb_valid[0]),
    .xb_data    (xb_data[0]),
    .pass_start (pass_start[0]),
    .pass_sram  (pass_sram),
    .pass_busy  (pass_busy[0]),
    .stat_ones  (stat_ones[0]),
    .stat_zeros (stat_zeros[0])
  );

  fec_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1]),
    .wr_en      (wr_en[1]),
    .wr_sram    (wr_sram),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en[1]),
    .rd_sram    (rd_sram),
    .rd_row     (rd_row),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[1]),
    .xb_en      (xb_en[1]),
    .xb_flip    (xb_flip[1]),
    .xb_sram    (xb_sram[1]),
    .xb_row     (xb_row[1]),
    .xb_sel     (xb_sel[1]),
    .xb_mask    (xb_mask),
    .xb_valid   (xb_valid[1]),
    .xb_data    (xb_data[1]),
    .pass_start (pass_start[1]),
    .pass_sram  (pass_sram),
    .pass_busy  (pass_busy[1]),
    .stat_ones  (stat_ones[1]),
    .stat_zeros (stat_zeros[1])
  );

  fec_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2]),
    .wr_en      (wr_en[2]),
    .wr_sram    (wr_sram),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en[2]),
    .rd_sram    (rd_sram),
    .rd_row     (rd_row),
    .rd_valid   (rd_valid[2]),
    .rd_data    (rd_data[2]),
    .xb_en      (xb_en[2]),
    .xb_flip    (xb_flip[2]),
    .xb_sram    (xb_sram[2]),
    .xb_row     (xb_row[2]),
    .xb_sel     (xb_sel[2]),
    .xb_mask    (xb_mask),
    .xb_valid   (xb_valid[2]),
    .xb_data    (xb_data[2]),
    .pass_start (pass_start[2]),
    .pass_sram  (pass_sram),
    .pass_busy  (pass_busy[2]),
    .stat_ones  (stat_ones[2]),
    .stat_zeros (stat_zeros[2])
  );

  fec_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3]),
    .wr_en      (wr_en[3]),
    .wr_sram    (wr_sram),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en[3]),
    .rd_sram    (rd_sram),
    .rd_row     (rd_row),
    .rd_valid   (rd_valid[3]),
    .rd_data    (rd_data[3]),
    .xb_en      (xb_en[3]),
    .xb_flip    (xb_flip[3]),
    .xb_sram    (xb_sram[3]),
    .xb_row     (xb_row[3]),
    .xb_sel     (xb_sel[3]),
    .xb_mask    (xb_mask),
    .xb_valid   (xb_valid[3]),
    .xb_data    (xb_data[3]),
    .pass_start (pass_start[3]),
    .pass_sram  (pass_sram),
    .pass_busy  (pass_busy[3]),
    .stat_ones  (stat_ones[3]),
    .stat_zeros (stat_zeros[3])
  );

  fec_outer u_outer (
    .clk        (clk),
    .rst_n      (outer_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4]),
    .scan_out   (scan_out[4]),
    .cw_valid   (cw_valid),
    .cw_first   (cw_first),
    .cw_tag     (cw_tag),
    .cw_data    (cw_data),
    .flip_valid (flip_valid),
    .flip_tag   (flip_tag),
    .flip_pos   (flip_pos),
    .stat_done  (stat_done),
    .stat_fail  (stat_fail),
    .stat_tag   (stat_tag)
  );

  // The flow stitches the top's own registers into chains 4 and 5.
  assign scan_out[5] = 1'b0;

  // CHECK ARMING
  // The checks wait for eight cycles of reset, so that no state from before
  // the first reset is judged. Synthesis removes the counter with the checks.
  logic [3:0] checks_reset = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!live && checks_reset != 4'd8)
      checks_reset <= checks_reset + 4'd1;
  end

  assign checks_armed = checks_reset == 4'd8;

  // CHECKS
  // Every flip of a frame must be on the slice ports FLIP_SETTLE cycles
  // before the send of that frame starts, which covers the slice edge and its
  // queue of four read-modify-writes. The transmit framer then never reads a
  // row with a flip still to land, whichever row it is.
  localparam int FLIP_SETTLE = 24;
  localparam int SRAM_COUNT = 5;

  logic [3:0]                flip_command;
  logic [SRAM_COUNT-1:0]     flip_hit;
  logic [SRAM_COUNT-1:0][4:0] flip_age;      // cycles since the last flip command, saturating
  logic                      sending;
  logic [2:0]                send_sram;

  assign flip_command = xb_en & xb_flip;

  always_comb begin
    flip_hit = '0;
    for (int s = 0; s < 4; s++) begin
      if (flip_command[s])
        flip_hit[xb_sram[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!live) begin
      flip_age <= {SRAM_COUNT{5'(FLIP_SETTLE)}};
      sending  <= 1'b0;
    end else begin
      for (int m = 0; m < SRAM_COUNT; m++) begin
        if (flip_hit[m])
          flip_age[m] <= 5'd0;
        else if (flip_age[m] != 5'(FLIP_SETTLE))
          flip_age[m] <= flip_age[m] + 5'd1;
      end
      if (tx_go)
        sending <= 1'b1;
      else if (rd_en[3] && rd_row == 8'hff)
        sending <= 1'b0;
    end
    if (tx_go)
      send_sram <= tx_sram;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && live) begin
      assert (!(tx_go && flip_age[tx_sram] != 5'(FLIP_SETTLE)));
      assert (!(sending && flip_hit[send_sram]));
    end
  end

endmodule
