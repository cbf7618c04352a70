// Inner decoder partition with five frame SRAMs and one inner BCH engine.
module fec_slice #(
  parameter int P = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic         wr_en,
  input  logic [2:0]   wr_sram,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [2:0]   rd_sram,
  input  logic [7:0]   rd_row,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  input  logic         xb_en,
  input  logic         xb_flip,
  input  logic [2:0]   xb_sram,
  input  logic [7:0]   xb_row,
  input  logic [1:0]   xb_sel,
  input  logic [127:0] xb_mask,
  output logic         xb_valid,
  output logic [63:0]  xb_data,

  input  logic         pass_start,
  input  logic [2:0]   pass_sram,
  output logic         pass_busy,

  output logic [3:0]   stat_ones,
  output logic [3:0]   stat_zeros
);

  // The flow stitches the scan chain after synthesis
  assign scan_out = 1'b0;

  // INPUT REGISTERS
  logic         reset_sync;
  logic         wr_en_in;
  logic [2:0]   wr_sram_in;
  logic [7:0]   wr_row_in;
  logic [127:0] wr_data_in;
  logic         rd_en_in;
  logic [2:0]   rd_sram_in;
  logic [7:0]   rd_row_in;
  logic         xb_en_in;
  logic         xb_flip_in;
  logic [2:0]   xb_sram_in;
  logic [7:0]   xb_row_in;
  logic [1:0]   xb_sel_in;
  logic [127:0] xb_mask_in;
  logic         pass_start_in;
  logic [2:0]   pass_sram_in;

  always_ff @(posedge clk) begin
    reset_sync <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      wr_en_in <= 1'b0;
      rd_en_in <= 1'b0;
      xb_en_in <= 1'b0;
      pass_start_in <= 1'b0;
    end else begin
      wr_en_in <= wr_en;
      rd_en_in <= rd_en;
      xb_en_in <= xb_en;
      pass_start_in <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    wr_sram_in <= wr_sram;
    wr_row_in <= wr_row;
    wr_data_in <= wr_data;
    rd_sram_in <= rd_sram;
    rd_row_in <= rd_row;
    xb_flip_in <= xb_flip;
    xb_sram_in <= xb_sram;
    xb_row_in <= xb_row;
    xb_sel_in <= xb_sel;
    xb_mask_in <= xb_mask;
    pass_sram_in <= pass_sram;
  end

  // READ VALID PIPELINE
  // A read is issued from the input register, reaches the SRAM one cycle
  // later and its data is on the bus in the cycle after that.
  logic       rd_access;
  logic       rd_return;
  logic       xb_read_in;
  logic       xb_access;
  logic       xb_return;
  logic [1:0] xb_access_sel;
  logic [2:0] xb_return_sel;    // low half, high half, side fields

  assign xb_read_in = xb_en_in && !xb_flip_in;

  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      rd_access <= 1'b0;
      rd_return <= 1'b0;
      xb_access <= 1'b0;
      xb_return <= 1'b0;
    end else begin
      rd_access <= rd_en_in;
      rd_return <= rd_access;
      xb_access <= xb_read_in;
      xb_return <= xb_access;
    end
  end

  always_ff @(posedge clk) begin
    xb_access_sel <= xb_sel_in;
    xb_return_sel <= {xb_access_sel == 2'd2, xb_access_sel == 2'd1, xb_access_sel == 2'd0};
  end

  // INNER PASS READS
  // Row 16k + r of a pass is issued in pass cycle 64k + 4r and read one cycle
  // later.
  logic       pass_reading;
  logic [9:0] pass_cycle;
  logic [2:0] pass_read_sram;
  logic       syndrome_issue;
  logic [7:0] syndrome_row;
  logic [1:0] syndrome_pipe;
  logic [1:0] first_pipe;
  logic [1:0] last_pipe;
  logic [1:0][3:0] codeword_pipe;
  logic [1:0][2:0] sram_pipe;
  logic       syndrome_return;

  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      pass_reading <= 1'b0;
      pass_cycle <= '0;
    end else if (pass_start_in) begin
      pass_reading <= 1'b1;
      pass_cycle <= '0;
    end else if (pass_reading) begin
      pass_reading <= (pass_cycle != 10'd1023);
      pass_cycle <= pass_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start_in)
      pass_read_sram <= pass_sram_in;
  end

  assign syndrome_issue = pass_reading && (pass_cycle[1:0] == 2'd0);
  assign syndrome_row = pass_cycle[9:2];

  always_ff @(posedge clk) begin
    if (!reset_sync)
      syndrome_pipe <= '0;
    else
      syndrome_pipe <= {syndrome_pipe[0], syndrome_issue};
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[0], syndrome_row[3:0] == 4'd0};
    last_pipe <= {last_pipe[0], syndrome_row[3:0] == 4'd15};
    codeword_pipe <= {codeword_pipe[0], syndrome_row[7:4]};
    sram_pipe <= {sram_pipe[0], pass_read_sram};
  end

  assign syndrome_return = syndrome_pipe[1];

  // SRAMS
  logic [127:0] rd_bus;
  logic [127:0] xb_bus;
  logic [127:0] engine_bus;

  logic         inner_read_request;
  logic [2:0]   inner_read_sram;
  logic [7:0]   inner_read_row;
  logic         inner_read_grant;
  logic         inner_write_request;
  logic [2:0]   inner_write_sram;
  logic [7:0]   inner_write_row;
  logic         inner_write_grant;
  logic         inner_writing;
  logic [127:0] inner_write_data;
  logic [127:0] inner_write_mask;
  logic         inner_holding;
  logic [2:0]   inner_holding_sram;

  logic         flip_read_request;
  logic [2:0]   flip_read_sram;
  logic [7:0]   flip_read_row;
  logic         flip_read_grant;
  logic         flip_write_request;
  logic [2:0]   flip_write_sram;
  logic [7:0]   flip_write_row;
  logic         flip_write_grant;
  logic         flip_writing;
  logic [127:0] flip_write_data;
  logic [127:0] flip_write_mask;
  logic         flip_holding;
  logic [2:0]   flip_holding_sram;
  logic [3:0]      flip_entry_valid;
  logic [3:0][2:0] flip_entry_sram;
  logic [3:0][7:0] flip_entry_row;

  fec_slice_router u_router (
    .clk                 (clk),
    .rst_n               (reset_sync),
    .wr_en               (wr_en_in),
    .wr_sram             (wr_sram_in),
    .wr_row              (wr_row_in),
    .wr_data             (wr_data_in),
    .rd_issue            (rd_en_in),
    .rd_sram             (rd_sram_in),
    .rd_row              (rd_row_in),
    .rd_bus              (rd_bus),
    .xb_issue            (xb_read_in),
    .xb_sram             (xb_sram_in),
    .xb_row              (xb_row_in),
    .xb_bus              (xb_bus),
    .syndrome_issue      (syndrome_issue),
    .syndrome_sram       (pass_read_sram),
    .syndrome_row        (syndrome_row),
    .engine_bus          (engine_bus),
    .inner_read_request  (inner_read_request),
    .inner_read_sram     (inner_read_sram),
    .inner_read_row      (inner_read_row),
    .inner_read_grant    (inner_read_grant),
    .inner_write_request (inner_write_request),
    .inner_write_sram    (inner_write_sram),
    .inner_write_row     (inner_write_row),
    .inner_write_grant   (inner_write_grant),
    .inner_write_data    (inner_write_data),
    .inner_holding       (inner_holding),
    .inner_holding_sram  (inner_holding_sram),
    .flip_read_request   (flip_read_request),
    .flip_read_sram      (flip_read_sram),
    .flip_read_row       (flip_read_row),
    .flip_read_grant     (flip_read_grant),
    .flip_write_request  (flip_write_request),
    .flip_write_sram     (flip_write_sram),
    .flip_write_row      (flip_write_row),
    .flip_write_grant    (flip_write_grant),
    .flip_write_data     (flip_write_data),
    .flip_holding        (flip_holding),
    .flip_holding_sram   (flip_holding_sram)
  );

  // OUTER-PASS READ-MODIFY-WRITES
  fec_slice_flip_queue u_flip_queue (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .push          (xb_en_in && xb_flip_in),
    .push_sram     (xb_sram_in),
    .push_row      (xb_row_in),
    .push_mask     (xb_mask_in),
    .read_request  (flip_read_request),
    .read_sram     (flip_read_sram),
    .read_row      (flip_read_row),
    .read_grant    (flip_read_grant),
    .read_data     (xb_bus),
    .write_request (flip_write_request),
    .write_sram    (flip_write_sram),
    .write_row     (flip_write_row),
    .write_grant   (flip_write_grant),
    .writing       (flip_writing),
    .write_data    (flip_write_data),
    .write_mask    (flip_write_mask),
    .holding       (flip_holding),
    .holding_sram  (flip_holding_sram),
    .entry_valid   (flip_entry_valid),
    .entry_sram    (flip_entry_sram),
    .entry_row     (flip_entry_row)
  );

  // INNER ENGINE
  logic              syndrome_done;
  logic [3:0]        syndrome_codeword;
  logic [2:0]        syndrome_sram;
  logic [9:0][10:0]  syndromes;

  fec_inner_syndrome #(
    .P (P)
  ) u_syndrome (
    .clk           (clk),
    .rst_n         (reset_sync),
    .scan_en       (scan_en),
    .row_valid     (syndrome_return),
    .row_first     (first_pipe[1]),
    .row_last      (last_pipe[1]),
    .row_codeword  (codeword_pipe[1]),
    .row_sram      (sram_pipe[1]),
    .row_data      (engine_bus),
    .done          (syndrome_done),
    .done_codeword (syndrome_codeword),
    .done_sram     (syndrome_sram),
    .syndromes     (syndromes)
  );

  logic              locator_valid;
  logic              locator_taken;
  logic [10:0][10:0] locator;
  logic [4:0]        locator_degree;
  logic [3:0]        locator_codeword;
  logic [2:0]        locator_sram;

  fec_inner_bm u_bm (
    .clk            (clk),
    .rst_n          (reset_sync),
    .scan_en        (scan_en),
    .start          (syndrome_done),
    .syndromes      (syndromes),
    .start_codeword (syndrome_codeword),
    .start_sram     (syndrome_sram),
    .result_valid   (locator_valid),
    .result_taken   (locator_taken),
    .locator        (locator),
    .degree         (locator_degree),
    .codeword       (locator_codeword),
    .sram           (locator_sram)
  );

  logic         search_ready;
  logic         chunk_valid;
  logic         chunk_first;
  logic         chunk_last;
  logic [5:0]   chunk_index;
  logic [P-1:0] chunk_roots;
  logic         chunk_bank;
  logic [3:0]   chunk_codeword;
  logic [2:0]   chunk_sram;
  logic         decision_valid;
  logic         decision_pass;
  logic         decision_bank;

  assign locator_taken = locator_valid && search_ready;

  fec_inner_chien #(
    .P (P)
  ) u_chien (
    .clk               (clk),
    .rst_n             (reset_sync),
    .scan_en           (scan_en),
    .ready             (search_ready),
    .load              (locator_taken),
    .locator           (locator),
    .degree            (locator_degree),
    .codeword          (locator_codeword),
    .sram              (locator_sram),
    .chunk_valid       (chunk_valid),
    .chunk_first       (chunk_first),
    .chunk_last        (chunk_last),
    .chunk_index       (chunk_index),
    .chunk_roots       (chunk_roots),
    .chunk_bank        (chunk_bank),
    .chunk_codeword    (chunk_codeword),
    .chunk_sram        (chunk_sram),
    .decision_valid    (decision_valid),
    .decision_pass     (decision_pass),
    .decision_bank     (decision_bank)
  );

  logic codeword_done;

  fec_inner_corrector #(
    .P (P)
  ) u_corrector (
    .clk               (clk),
    .rst_n             (reset_sync),
    .scan_en           (scan_en),
    .chunk_valid       (chunk_valid),
    .chunk_first       (chunk_first),
    .chunk_last        (chunk_last),
    .chunk_index       (chunk_index),
    .chunk_roots       (chunk_roots),
    .chunk_bank        (chunk_bank),
    .chunk_codeword    (chunk_codeword),
    .chunk_sram        (chunk_sram),
    .decision_valid    (decision_valid),
    .decision_pass     (decision_pass),
    .decision_bank     (decision_bank),
    .read_request      (inner_read_request),
    .read_sram         (inner_read_sram),
    .read_row          (inner_read_row),
    .read_grant        (inner_read_grant),
    .read_data         (engine_bus),
    .write_request     (inner_write_request),
    .write_sram        (inner_write_sram),
    .write_row         (inner_write_row),
    .write_grant       (inner_write_grant),
    .writing           (inner_writing),
    .write_data        (inner_write_data),
    .write_mask        (inner_write_mask),
    .holding           (inner_holding),
    .holding_sram      (inner_holding_sram),
    .codeword_done     (codeword_done)
  );

  // PASS STATUS
  // Every codeword of a pass ends in exactly one done pulse, at its decision
  // when nothing is written back, else after its last write-back.
  logic [5:0] codewords_open;

  always_ff @(posedge clk) begin
    if (!reset_sync)
      codewords_open <= '0;
    else
      codewords_open <= codewords_open + (pass_start_in ? 6'd16 : 6'd0) - 6'(codeword_done);
  end

  always_ff @(posedge clk) begin
    if (!reset_sync)
      pass_busy <= 1'b0;
    else
      pass_busy <= pass_start_in || (codewords_open != '0);
  end

  // CORRECTION COUNTS
  fec_slice_stats u_stats (
    .clk         (clk),
    .rst_n       (reset_sync),
    .inner_write (inner_writing),
    .inner_mask  (inner_write_mask),
    .inner_row   (inner_write_data),
    .flip_write  (flip_writing),
    .flip_mask   (flip_write_mask),
    .flip_row    (flip_write_data),
    .stat_ones   (stat_ones),
    .stat_zeros  (stat_zeros)
  );

  // OUTPUT REGISTERS
  logic rd_data_clk;
  logic xb_data_clk;

  fec_clock_gate u_rd_data_gate (
    .clk       (clk),
    .enable    (rd_return),
    .scan_en   (scan_en),
    .gated_clk (rd_data_clk)
  );

  fec_clock_gate u_xb_data_gate (
    .clk       (clk),
    .enable    (xb_return),
    .scan_en   (scan_en),
    .gated_clk (xb_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      rd_valid <= 1'b0;
      xb_valid <= 1'b0;
    end else begin
      rd_valid <= rd_return;
      xb_valid <= xb_return;
    end
  end

  always_ff @(posedge rd_data_clk) begin
    rd_data <= rd_bus;
  end

  always_ff @(posedge xb_data_clk) begin
    xb_data <= ({64{xb_return_sel[0]}} & xb_bus[63:0]) |
               ({64{xb_return_sel[1]}} & xb_bus[127:64]) |
               ({64{xb_return_sel[2]}} & {56'd0, xb_bus[67:64], xb_bus[3:0]});
  end

  // CHECK ARMING
  // The checks wait for eight cycles of reset, so that no state from before
  // the first reset is judged. Synthesis removes the counter with the checks.
  logic [3:0] checks_reset = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!reset_sync && checks_reset != 4'd8)
      checks_reset <= checks_reset + 4'd1;
  end

  assign checks_armed = checks_reset == 4'd8;

  // CHECKS
  logic [3:0] queued_match;

  always_comb begin
    for (int e = 0; e < 4; e++)
      queued_match[e] = flip_entry_valid[e] &&
                        (flip_entry_sram[e] == pass_read_sram) &&
                        (flip_entry_row[e] == syndrome_row);
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_sync) begin
      row_free_of_queued_flips: assert (!(syndrome_issue && queued_match != '0));
      one_pass_reading: assert (!(pass_start_in && pass_reading && pass_cycle != 10'd1023));
      rows_split_evenly: assert (128 % P == 0);
      locator_taken_in_time: assert (!(syndrome_done && locator_valid && !locator_taken));
    end
  end

endmodule
