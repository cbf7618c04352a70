// Outer Chien search, 128 positions per cycle in eight groups of 16.
module fec_outer_chien (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          load,
  input  fec_gf12_pkg::gf12_t [3:0]     load_lambda,
  input  logic [2:0]                    load_degree,
  input  logic [4:0]                    load_tag,

  output logic                          root_valid,
  output logic                          root_first,
  output logic                          root_last,
  output logic [4:0]                    root_beat,
  output logic [127:0]                  root_flags,
  output logic [2:0]                    word_degree,      // held from load to the next load
  output logic [4:0]                    word_tag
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

  import fec_gf12_pkg::*;

  localparam int unsigned BEATS  = 31;
  localparam int unsigned GROUPS = 8;
  localparam int unsigned WIDTH  = 16;
  localparam int unsigned LAST_LANES = 20;   // positions 3,840 to 3,859 in beat 30

  // Position p = 128 c + b of the padded word is the coefficient of
  // x^(3967 - p), so its locator inverse is alpha^(p + 128). The master holds
  // Lambda_i alpha^(128 i c), and lane b applies the rest, alpha^(i (b + 128)).
  function automatic logic [4*M-1:0] lane_row(input int unsigned lane, input logic [3:0] bit_index);
    logic [4*M-1:0] row;
    gf12_t column;
    row = '0;
    for (int i = 0; i < 4; i++) begin
      column = gf12_alpha_pow(i * (lane + 128));
      for (int m = 0; m < M; m++) begin
        row = {column[bit_index], row[4*M-1:1]};
        column = gf12_times_alpha(column);
      end
    end
    return row;
  endfunction

  localparam gf12_t BEAT_STEP_1 = gf12_alpha_pow(128);
  localparam gf12_t BEAT_STEP_2 = gf12_alpha_pow(2 * 128);
  localparam gf12_t BEAT_STEP_3 = gf12_alpha_pow(3 * 128);

  // MASTER CONTROL
  logic       master_active;
  logic [4:0] master_beat;
  logic       copy_active;
  logic [4:0] copy_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_active <= 1'b0;
      copy_active   <= 1'b0;
      root_valid    <= 1'b0;
    end else begin
      if (load)
        master_active <= 1'b1;
      else if (master_beat == 5'(BEATS - 1))
        master_active <= 1'b0;
      copy_active <= master_active;
      root_valid  <= copy_active;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      master_beat <= 5'd0;
    else if (master_active)
      master_beat <= master_beat + 5'd1;
    copy_beat <= master_beat;
    root_beat <= copy_beat;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_degree <= load_degree;
      word_tag    <= load_tag;
    end
  end

  assign root_first = root_valid && root_beat == 5'd0;
  assign root_last  = root_valid && root_beat == 5'(BEATS - 1);

  // The search registers stop outside a pass
  logic search_enable;
  logic master_clk;

  assign search_enable = load || master_active || copy_active;

  fec_clock_gate u_master_gate (
    .clk       (clk),
    .enable    (search_enable),
    .scan_en   (scan_en),
    .gated_clk (master_clk)
  );

  // MASTER COEFFICIENTS
  gf12_t [3:0] master;

  always_ff @(posedge master_clk) begin
    if (load) begin
      master <= load_lambda;
    end else begin
      master[1] <= gf12_mul_const(master[1], BEAT_STEP_1);
      master[2] <= gf12_mul_const(master[2], BEAT_STEP_2);
      master[3] <= gf12_mul_const(master[3], BEAT_STEP_3);
    end
  end

  // GROUP COPIES AND EVALUATION
  // Each group takes its own registered copy of the master to keep the fanout
  // of a coefficient bit local to 16 lanes. The copies sit behind one clock
  // gate per group, which also keeps synthesis from merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [4*M-1:0]   coeff;
    logic [WIDTH-1:0] zero;
    logic [WIDTH-1:0] flags;

    fec_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (search_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      coeff <= master;
    end

    for (genvar u = 0; u < WIDTH; u++) begin : g_lane
      localparam int unsigned LANE = WIDTH * g + u;
      gf12_t value;

      for (genvar j = 0; j < M; j++) begin : g_bit
        localparam logic [4*M-1:0] ROW = lane_row(LANE, j);
        assign value[j] = ^(coeff & ROW);
      end

      if (LANE < LAST_LANES) begin : g_position
        assign zero[u] = value == '0;
      end else begin : g_beyond
        assign zero[u] = value == '0 && copy_beat != 5'(BEATS - 1);
      end
    end

    always_ff @(posedge group_clk) begin
      flags <= zero;
    end

    assign root_flags[WIDTH*g +: WIDTH] = flags;
  end

  // A new locator arrives only after the previous search has left the master
  always_ff @(posedge clk) begin
    if (checks_armed && load)
      assert (!master_active || master_beat == 5'(BEATS - 1));
  end

endmodule
