// Outer root collection, count check and flip emission.
module fec_outer_roots (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          root_valid,
  input  logic          root_first,
  input  logic          root_last,
  input  logic [4:0]    root_beat,
  input  logic [127:0]  root_flags,
  input  logic [2:0]    word_degree,
  input  logic [4:0]    word_tag,

  output logic          emit_flip,
  output logic [11:0]   emit_position,
  output logic          emit_done,
  output logic          emit_fail,
  output logic [4:0]    emit_tag
);

  // CHECK ARMING
  // The checks wait for eight cycles of reset, so that no state from before
  // the first reset is judged. Synthesis removes the counter with the checks.
  logic [3:0] checks_reset = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && checks_reset != 4'd8)
      checks_reset <= checks_reset + 4'd1;
  end

  assign checks_armed = checks_reset == 4'd8;

  localparam int unsigned GROUPS = 8;
  localparam int unsigned WIDTH  = 16;

  // A locator of degree at most 3 with a nonzero constant term has at most
  // three roots, so a codeword never flags more than three positions. Three
  // figures recover them: the lowest, the highest, and the XOR of all.

  // GROUP SUMMARIES
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0] [1:0] group_count;
  logic [GROUPS-1:0] [3:0] group_low;
  logic [GROUPS-1:0] [3:0] group_high;
  logic [GROUPS-1:0] [3:0] group_xor;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] flags;
    logic [3:0] [1:0] quad_count;
    logic [1:0]       count;
    logic [3:0]       low;
    logic [3:0]       high;
    logic [3:0]       sum;

    assign flags = root_flags[WIDTH*g +: WIDTH];

    // Count as a tree, modulo 4
    for (genvar q = 0; q < 4; q++) begin : g_quad
      assign quad_count[q] = (2'(flags[4*q]) + 2'(flags[4*q+1])) + (2'(flags[4*q+2]) + 2'(flags[4*q+3]));
    end

    assign count = (quad_count[0] + quad_count[1]) + (quad_count[2] + quad_count[3]);

    always_comb begin
      low  = '0;
      high = '0;
      sum  = '0;
      for (int u = WIDTH - 1; u >= 0; u--) begin
        if (flags[u])
          low = 4'(u);
      end
      for (int u = 0; u < WIDTH; u++) begin
        if (flags[u]) begin
          high = 4'(u);
          sum  = sum ^ 4'(u);
        end
      end
    end

    always_ff @(posedge clk) begin
      group_any[g]   <= |flags;
      group_count[g] <= count;
      group_low[g]   <= low;
      group_high[g]  <= high;
      group_xor[g]   <= sum;
    end
  end

  logic       group_valid;
  logic       group_first;
  logic       group_last;
  logic [4:0] group_beat;
  logic [2:0] group_degree;
  logic [4:0] group_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= root_valid;
      group_last  <= root_last;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= root_first;
    group_beat  <= root_beat;
    if (root_first) begin
      group_degree <= word_degree;
      group_tag    <= word_tag;
    end
  end

  // BEAT SUMMARY
  logic       beat_any;
  logic [1:0] beat_count;
  logic [6:0] beat_low;
  logic [6:0] beat_high;
  logic [6:0] beat_xor;
  logic [GROUPS-1:0] group_odd;

  for (genvar g = 0; g < GROUPS; g++) begin : g_odd
    assign group_odd[g] = group_count[g][0];
  end

  assign beat_count = ((group_count[0] + group_count[1]) + (group_count[2] + group_count[3]))
                    + ((group_count[4] + group_count[5]) + (group_count[6] + group_count[7]));

  always_comb begin
    beat_any   = |group_any;
    beat_low   = '0;
    beat_high  = '0;
    beat_xor   = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g])
        beat_low = {3'(g), group_low[g]};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g])
        beat_high = {3'(g), group_high[g]};
      beat_xor = beat_xor ^ {group_odd[g] ? 3'(g) : 3'd0, group_xor[g]};
    end
  end

  // CODEWORD SUMMARY
  logic [1:0]  word_count;
  logic [11:0] word_low;
  logic [11:0] word_high;
  logic [11:0] word_xor;

  logic [1:0]  prior_count;
  logic [11:0] prior_xor;
  logic [2:0]  total_count;
  logic [1:0]  next_count;
  logic [11:0] next_low;
  logic [11:0] next_high;
  logic [11:0] next_xor;

  always_comb begin
    prior_count = group_first ? 2'd0 : word_count;
    prior_xor   = group_first ? 12'd0 : word_xor;
    total_count = {1'b0, prior_count} + {1'b0, beat_count};
    next_count  = total_count[1:0];
    next_low    = word_low;
    next_high   = word_high;
    next_xor    = prior_xor ^ {beat_count[0] ? group_beat : 5'd0, beat_xor};
    if (beat_any && prior_count == 2'd0)
      next_low = {group_beat, beat_low};
    if (beat_any)
      next_high = {group_beat, beat_high};
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      word_count <= next_count;
      word_low   <= next_low;
      word_high  <= next_high;
      word_xor   <= next_xor;
    end
  end

  // RESULT
  // The next codeword overwrites the summary in the cycle after its last
  // beat, so the result is taken from the next-state values. The result is
  // written once per codeword, behind a clock gate.
  logic        result_clk;
  logic        result_pending;
  logic [1:0]  result_count;
  logic [2:0]  result_degree;
  logic [4:0]  result_tag;
  logic [11:0] result_low;
  logic [11:0] result_high;
  logic [11:0] result_xor;
  logic [1:0]  result_sent;

  fec_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (group_last),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_count  <= next_count;
    result_degree <= group_degree;
    result_tag    <= group_tag;
    result_low    <= next_low;
    result_high   <= next_high;
    result_xor    <= next_xor;
  end

  // Count check. A locator of degree above 3 never matches a count of at
  // most 3, so the L > t rule needs no term of its own.
  logic        result_pass;
  logic [11:0] result_middle;
  logic        flip_left;

  assign result_pass   = {1'b0, result_count} == result_degree;
  assign result_middle = result_xor ^ result_low ^ result_high;
  assign flip_left     = result_pass && result_sent != result_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (group_last) begin
      result_pending <= 1'b1;
    end else if (result_pending && !flip_left) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_last)
      result_sent <= 2'd0;
    else if (result_pending && flip_left)
      result_sent <= result_sent + 2'd1;
  end

  // EMISSION
  // Flips leave in ascending position order, then the status.
  always_comb begin
    emit_flip     = result_pending && flip_left;
    emit_done     = result_pending && !flip_left;
    emit_fail     = !result_pass;
    emit_tag      = result_tag;
    emit_position = result_high;
    if (result_sent == 2'd0)
      emit_position = result_low;
    else if (result_sent == 2'd1 && result_count == 2'd3)
      emit_position = result_middle;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && group_valid)
      assert (total_count <= 3'd3);
    if (checks_armed && group_last)
      assert (!result_pending || emit_done);
  end

endmodule
