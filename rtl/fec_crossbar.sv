// Slice-to-outer crossbar: outer-pass reads, the beat funnel and the flip return path.
module fec_crossbar (
  input  logic             clk,
  input  logic             live,
  input  logic             scan_en,

  input  logic             outer_go,
  input  logic [2:0]       outer_sram,
  input  logic             outer_last,
  input  logic [3:0]       pass_start,
  input  logic [2:0]       pass_sram,

  output logic [3:0]       xb_en,
  output logic [3:0]       xb_flip,
  output logic [3:0][2:0]  xb_sram,
  output logic [3:0][7:0]  xb_row,
  output logic [3:0][1:0]  xb_sel,
  output logic [127:0]     xb_mask,
  input  logic [3:0]       xb_valid,
  input  logic [3:0][63:0] xb_data,
  input  logic [3:0]       pass_busy,

  output logic             cw_valid,
  output logic             cw_first,
  output logic [4:0]       cw_tag,
  output logic [127:0]     cw_data,
  input  logic             flip_valid,
  input  logic [4:0]       flip_tag,
  input  logic [11:0]      flip_pos,
  input  logic             stat_done,
  input  logic             stat_fail,
  input  logic [4:0]       stat_tag,

  output logic             uncorrectable
);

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

  // READS
  logic [3:0]      next_read;
  logic [3:0]      read_en;
  logic [3:0][7:0] read_row;
  logic [3:0][1:0] read_sel;
  logic [2:0]      read_sram;

  fec_xb_reader u_reader (
    .clk       (clk),
    .live      (live),
    .go        (outer_go),
    .go_sram   (outer_sram),
    .next_read (next_read),
    .read_en   (read_en),
    .read_row  (read_row),
    .read_sel  (read_sel),
    .read_sram (read_sram)
  );

  // READ-MODIFY-WRITES
  logic       pick_valid;
  logic [1:0] pick_slice;
  logic [2:0] pick_sram;
  logic [7:0] pick_row;
  logic [6:0] pick_bit;

  fec_flip_return u_return (
    .clk           (clk),
    .live          (live),
    .pass_go       (outer_go),
    .pass_sram     (outer_sram),
    .pass_last     (outer_last),
    .flip_valid    (flip_valid),
    .flip_tag      (flip_tag),
    .flip_pos      (flip_pos),
    .stat_done     (stat_done),
    .stat_fail     (stat_fail),
    .stat_tag      (stat_tag),
    .next_read     (next_read),
    .pick_valid    (pick_valid),
    .pick_slice    (pick_slice),
    .pick_sram     (pick_sram),
    .pick_row      (pick_row),
    .pick_bit      (pick_bit),
    .uncorrectable (uncorrectable)
  );

  // COMMAND REGISTERS
  // A pick was made for a slice with no read in this cycle, so a read and a
  // read-modify-write never meet in one slice.
  logic [3:0] pick_hit;

  always_ff @(posedge clk) begin
    if (!live)
      xb_en <= 4'd0;
    else
      xb_en <= read_en | pick_hit;
  end

  for (genvar s = 0; s < 4; s++) begin : g_command
    assign pick_hit[s] = pick_valid && pick_slice == 2'(s);

    always_ff @(posedge clk) begin
      xb_flip[s] <= !read_en[s];
      xb_sram[s] <= read_en[s] ? read_sram : pick_sram;
      xb_row[s]  <= read_en[s] ? read_row[s] : pick_row;
      xb_sel[s]  <= read_sel[s];
    end
  end

  logic mask_clk;

  fec_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    xb_mask <= 128'd1 << pick_bit;
  end

  // BEATS
  logic [3:0] command_side;
  logic [3:0] command_upper;

  for (genvar s = 0; s < 4; s++) begin : g_kind
    assign command_side[s]  = xb_en[s] && !xb_flip[s] && xb_sel[s] == 2'd2;
    assign command_upper[s] = xb_row[s][0];
  end

  fec_funnel u_funnel (
    .clk           (clk),
    .live          (live),
    .scan_en       (scan_en),
    .go            (outer_go),
    .command_side  (command_side),
    .command_upper (command_upper),
    .xb_valid      (xb_valid),
    .xb_data       (xb_data),
    .cw_valid      (cw_valid),
    .cw_first      (cw_first),
    .cw_tag        (cw_tag),
    .cw_data       (cw_data)
  );

  // INNER ENGINE GUARD
  // The slot timing keeps outer-pass reads off the SRAM of a running inner
  // pass. The busy flag arrives three cycles after the start, so the start
  // itself opens the guard.
  logic [3:0] busy;

  always_ff @(posedge clk) begin
    busy <= pass_busy;
  end

  for (genvar s = 0; s < 4; s++) begin : g_guard
    logic [2:0] started;

    always_ff @(posedge clk) begin
      started <= {started[1:0], pass_start[s]};
    end

    always_ff @(posedge clk) begin
      if (checks_armed && live) begin
        assert (!(xb_en[s] && !xb_flip[s] && xb_sram[s] == pass_sram && (busy[s] || started != 3'd0)));
        assert (!(read_en[s] && pick_hit[s]));
      end
    end
  end

endmodule
