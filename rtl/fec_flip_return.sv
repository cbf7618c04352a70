// Outer-pass return path: maps each flip to a slice row and bit and paces the read-modify-writes.
module fec_flip_return (
  input  logic        clk,
  input  logic        live,

  input  logic        pass_go,
  input  logic [2:0]  pass_sram,
  input  logic        pass_last,

  input  logic        flip_valid,
  input  logic [4:0]  flip_tag,
  input  logic [11:0] flip_pos,
  input  logic        stat_done,
  input  logic        stat_fail,
  input  logic [4:0]  stat_tag,

  input  logic [3:0]  next_read,

  output logic        pick_valid,
  output logic [1:0]  pick_slice,
  output logic [2:0]  pick_sram,
  output logic [7:0]  pick_row,
  output logic [6:0]  pick_bit,

  output logic        uncorrectable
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

  localparam int CODEWORDS = 32;
  localparam int WINDOW = 31;
  localparam int CREDITS = 3;
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = 2;

  // INPUT REGISTERS
  logic        in_flip;
  logic [4:0]  in_tag;
  logic [11:0] in_pos;
  logic        in_done;
  logic        in_fail;
  logic [4:0]  in_done_tag;

  always_ff @(posedge clk) begin
    in_flip     <= flip_valid;
    in_tag      <= flip_tag;
    in_pos      <= flip_pos;
    in_done     <= stat_done;
    in_fail     <= stat_fail;
    in_done_tag <= stat_tag;
  end

  // PASS RECORDS
  // Flips carry no SRAM number. Each outer pass is recorded at its start and
  // retired by the done of its codeword 31, which follows all its flips.
  logic [2:0]      record_sram [2];
  logic            record_last [2];
  logic            record_read;
  logic            record_write;
  logic [1:0]      record_count;
  logic            record_retire;
  logic [2:0]      head_sram;
  logic            head_last;

  assign record_retire = in_done && in_done_tag == 5'(CODEWORDS - 1) && record_count != 2'd0;
  assign head_sram     = record_sram[record_read];
  assign head_last     = record_last[record_read];

  always_ff @(posedge clk) begin
    if (!live) begin
      record_read  <= 1'b0;
      record_write <= 1'b0;
      record_count <= 2'd0;
    end else begin
      if (pass_go)
        record_write <= !record_write;
      if (record_retire)
        record_read <= !record_read;
      record_count <= record_count + {1'b0, pass_go} - {1'b0, record_retire};
    end
    if (pass_go) begin
      record_sram[record_write] <= pass_sram;
      record_last[record_write] <= pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!live)
      uncorrectable <= 1'b0;
    else
      uncorrectable <= in_done && in_fail && head_last && record_count != 2'd0;
  end

  // DIVIDE BY 60
  // i = p div 60 is (p div 4) * 1093 / 2^14 for every block position, split
  // over two stages to keep each to one adder.
  logic [9:0]  quarter;
  logic        stage1_valid;
  logic [19:0] stage1_high;
  logic [12:0] stage1_low;
  logic [11:0] stage1_pos;
  logic [4:0]  stage1_tag;
  logic [2:0]  stage1_sram;

  assign quarter = in_pos[11:2];

  always_ff @(posedge clk) begin
    if (!live)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_flip;
    stage1_high <= {quarter, 10'd0} + {4'd0, quarter, 6'd0};
    stage1_low  <= {1'b0, quarter, 2'd0} + {3'd0, quarter};
    stage1_pos  <= in_pos;
    stage1_tag  <= in_tag;
    stage1_sram <= head_sram;
  end

  logic        stage2_valid;
  logic [5:0]  stage2_block;
  logic [11:0] stage2_pos;
  logic [4:0]  stage2_tag;
  logic [2:0]  stage2_sram;
  logic [19:0] product;

  assign product = stage1_high + {7'd0, stage1_low};

  always_ff @(posedge clk) begin
    if (!live)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
    stage2_block <= product[19:14];
    stage2_pos   <= stage1_pos;
    stage2_tag   <= stage1_tag;
    stage2_sram  <= stage1_sram;
  end

  // ROW AND BIT
  // Block bit b = p - 60 i lies at half-row bit 4 + b. Modulo 64, -60 i is
  // 4 i, so the low six bits of p suffice. Side positions 3840 to 3859 are
  // side bits 18 to 27 of inner codewords 2j and 2j+1 in rows 2 and 3.
  logic       side;
  logic [4:0] side_index;
  logic       side_upper;
  logic [3:0] side_bit;
  logic [5:0] block_bit;

  assign side       = stage2_pos[11:8] == 4'hf;
  assign side_upper = stage2_pos[4:0] >= 5'd10;
  assign side_index = side_upper ? stage2_pos[4:0] - 5'd10 : stage2_pos[4:0];
  assign side_bit   = side_index[3:0];
  assign block_bit  = stage2_pos[5:0] + {stage2_block[3:0], 2'b00} + 6'd4;

  logic       entry_valid;
  logic [1:0] entry_slice;
  logic [2:0] entry_sram;
  logic [7:0] entry_row;
  logic [6:0] entry_bit;

  always_ff @(posedge clk) begin
    if (!live)
      entry_valid <= 1'b0;
    else
      entry_valid <= stage2_valid;
    entry_sram <= stage2_sram;
    if (side) begin
      entry_slice <= {stage2_tag[0], side_upper};
      entry_row   <= {stage2_tag[4:1], 3'b001, side_bit >= 4'd6};
      entry_bit   <= {side_bit >= 4'd2 && side_bit <= 4'd5, 4'd0, 2'(side_bit + 4'd2)};
    end else begin
      entry_slice <= stage2_block[1:0];
      entry_row   <= {stage2_block[5:2], stage2_tag[4:1]};
      entry_bit   <= {stage2_tag[0], block_bit};
    end
  end

  // SLICE QUEUES AND CREDITS
  // Each slice takes at most three read-modify-writes in any 31 cycles. A
  // credit is busy for the 31 cycles from its pick.
  logic [17:0] head [4];
  logic [3:0]  queued;
  logic [3:0]  credited;
  logic [3:0]  queue_pop;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [17:0]             entries [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    push;
    logic [4:0]              credit [CREDITS];
    logic [CREDITS-1:0]      credit_free;
    logic [CREDITS-1:0]      credit_take;

    assign push = entry_valid && entry_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (!live) begin
        read_pointer  <= '0;
        write_pointer <= '0;
        count         <= '0;
      end else begin
        if (push)
          write_pointer <= write_pointer + 1'b1;
        if (queue_pop[s])
          read_pointer <= read_pointer + 1'b1;
        count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(queue_pop[s]);
      end
      if (push)
        entries[write_pointer] <= {entry_sram, entry_row, entry_bit};
    end

    assign head[s]   = entries[read_pointer];
    assign queued[s] = count != '0;

    for (genvar c = 0; c < CREDITS; c++) begin : g_credit
      assign credit_free[c] = credit[c] == 5'd0;
      if (c == 0) begin : g_first
        assign credit_take[c] = queue_pop[s] && credit_free[c];
      end else begin : g_next
        assign credit_take[c] = queue_pop[s] && credit_free[c] && credit_free[c-1:0] == '0;
      end

      always_ff @(posedge clk) begin
        if (!live)
          credit[c] <= 5'd0;
        else if (credit_take[c])
          credit[c] <= 5'(WINDOW - 1);
        else if (!credit_free[c])
          credit[c] <= credit[c] - 5'd1;
      end
    end

    assign credited[s] = credit_free != '0;

    always_ff @(posedge clk) begin
      if (checks_armed && live)
        assert (!(push && !queue_pop[s] && count == (POINTER_BITS+1)'(QUEUE_DEPTH)));
    end
  end

  // PICK
  // One read-modify-write a cycle over all slices, since they share the mask
  // register, in turn among slices with a queued flip, a free credit and no
  // read in the command cycle.
  logic [3:0] candidate;
  logic [1:0] turn;
  logic       found;
  logic [1:0] chosen;

  assign candidate = queued & credited & ~next_read;

  always_comb begin
    found  = 1'b0;
    chosen = turn;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(turn + 2'(k))]) begin
        found  = 1'b1;
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  assign queue_pop = found ? 4'(1) << chosen : 4'd0;

  always_ff @(posedge clk) begin
    if (!live) begin
      pick_valid <= 1'b0;
      turn       <= 2'd0;
    end else begin
      pick_valid <= found;
      if (found)
        turn <= chosen + 2'd1;
    end
    pick_slice <= chosen;
    {pick_sram, pick_row, pick_bit} <= head[chosen];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && live) begin
      assert (!(in_flip && record_count == 2'd0));
      assert (!(pass_go && record_count == 2'd2));
    end
  end

endmodule
