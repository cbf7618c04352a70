// Transmit framer: paced row reads and the 128-to-40 gearbox that drops the row-0 padding.
module fec_tx_framer (
  input  logic              clk,
  input  logic              live,
  input  logic              scan_en,

  input  logic              go,
  input  logic [2:0]        go_sram,

  output logic [3:0]        rd_en,
  output logic [2:0]        rd_sram,
  output logic [7:0]        rd_row,
  input  logic [3:0]        rd_valid,
  input  logic [3:0][127:0] rd_data,

  output logic [39:0]       tx_data,
  output logic              tx_valid,
  output logic              tx_sof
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

  localparam int FRAME_WORDS = 3264;
  localparam int FRAME_CODEWORDS = 64;
  localparam int ROWS = 16;

  // READ PACING
  // The read side tracks the gearbox fill as it will be when the row arrives,
  // and reads a row whenever that fill would drop below one word. Row 0 gives
  // 120 bits and the others 128, so every codeword ends with an empty gearbox.
  logic       reading;
  logic [2:0] sram;
  logic [5:0] codeword;
  logic [3:0] row;
  logic [4:0] ahead_fill;      // bytes
  logic       need;

  assign need = reading && ahead_fill < 5'd5;

  always_ff @(posedge clk) begin
    if (!live) begin
      reading    <= 1'b0;
      codeword   <= 6'd0;
      row        <= 4'd0;
      ahead_fill <= 5'd0;
    end else if (go) begin
      reading    <= 1'b1;
      codeword   <= 6'd0;
      row        <= 4'd0;
      ahead_fill <= 5'd0;
    end else if (reading) begin
      if (need) begin
        row        <= row + 4'd1;
        ahead_fill <= ahead_fill + (row == 4'd0 ? 5'd10 : 5'd11);
        if (row == 4'(ROWS - 1)) begin
          codeword <= codeword + 6'd1;
          reading  <= codeword != 6'(FRAME_CODEWORDS - 1);
        end
      end else begin
        ahead_fill <= ahead_fill - 5'd5;
      end
    end
    if (go)
      sram <= go_sram;
  end

  always_ff @(posedge clk) begin
    if (!live)
      rd_en <= 4'd0;
    else
      rd_en <= need ? 4'(1) << codeword[1:0] : 4'd0;
    rd_row  <= {codeword[5:2], row};
    rd_sram <= sram;
  end

  // INPUT REGISTERS
  logic [3:0]        data_valid;
  logic [3:0][127:0] data;

  always_ff @(posedge clk) begin
    data_valid <= rd_valid;
    data       <= rd_data;
  end

  // ROW SELECT
  logic         arrive;
  logic [3:0]   arrive_row;
  logic [127:0] selected;
  logic         row_clk;
  logic [127:0] row_data;
  logic         row_valid;
  logic         row_short;     // row 0, 120 bits

  assign selected = ({128{data_valid[0]}} & data[0])
                  | ({128{data_valid[1]}} & data[1])
                  | ({128{data_valid[2]}} & data[2])
                  | ({128{data_valid[3]}} & data[3]);

  assign arrive = data_valid != 4'd0;

  always_ff @(posedge clk) begin
    if (!live)
      arrive_row <= 4'd0;
    else if (arrive)
      arrive_row <= arrive_row + 4'd1;
  end

  fec_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (arrive),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (arrive_row == 4'd0)
      row_data <= {8'd0, selected[127:68], selected[63:4]};
    else
      row_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!live)
      row_valid <= 1'b0;
    else
      row_valid <= arrive;
    row_short <= arrive_row == 4'd0;
  end

  // GEARBOX
  // A row arrives only when fewer than 40 bits are held, at a byte offset of
  // 0 to 32, so 168 bits are enough.
  logic [167:0] hold;
  logic [5:0]   hold_bytes;
  logic [167:0] merged;
  logic [5:0]   merged_bytes;
  logic         word_ready;

  always_comb begin
    merged       = hold;
    merged_bytes = hold_bytes;
    if (row_valid) begin
      case (hold_bytes[2:0])
        3'd0:    merged = {40'd0, row_data};
        3'd1:    merged = {32'd0, row_data, hold[7:0]};
        3'd2:    merged = {24'd0, row_data, hold[15:0]};
        3'd3:    merged = {16'd0, row_data, hold[23:0]};
        default: merged = {8'd0, row_data, hold[31:0]};
      endcase
      merged_bytes = hold_bytes + (row_short ? 6'd15 : 6'd16);
    end
  end

  // A row only arrives with fewer than 40 bits held, so a word is ready with
  // any arrival or with a full word held.
  assign word_ready = row_valid || hold_bytes >= 6'd5;

  always_ff @(posedge clk) begin
    if (!live) begin
      hold_bytes <= 6'd0;
    end else if (word_ready) begin
      hold_bytes <= merged_bytes - 6'd5;
    end else begin
      hold_bytes <= merged_bytes;
    end
    hold <= word_ready ? {40'd0, merged[167:40]} : merged;
  end

  // OUTPUT REGISTERS
  // The outputs clear one cycle after the edge that first samples rst_n low,
  // from the registered line reset flag. The raw rst_n comes from the west
  // edge and cannot reach these east-edge registers within its budget.
  logic [11:0] word;
  logic        send;

  assign send = live && word_ready;

  always_ff @(posedge clk) begin
    if (!live)
      word <= 12'd0;
    else if (word_ready)
      word <= word == 12'(FRAME_WORDS - 1) ? 12'd0 : word + 12'd1;
  end

  always_ff @(posedge clk) begin
    tx_valid <= send;
    tx_sof   <= send && word == 12'd0;
    tx_data  <= send ? merged[39:0] : 40'd0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && live) begin
      assert (!(row_valid && hold_bytes >= 6'd5));
      assert (!(word != 12'd0 && !word_ready));
    end
  end

endmodule
