// Outer syndromes S1, S3 and S5, one 128-position beat per cycle.
module fec_outer_syndrome (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic [4:0]               beat_tag,
  input  logic [127:0]             beat_data,

  output logic                     syn_valid,
  output logic [4:0]               syn_tag,
  output fec_gf12_pkg::gf12_t      syn_s1,
  output fec_gf12_pkg::gf12_t      syn_s3,
  output fec_gf12_pkg::gf12_t      syn_s5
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

  localparam int unsigned BEATS = 31;

  // Lane b of a beat is the coefficient of x^(127 - b) within the beat. Beat
  // 30 carries zeros above lane 19, so the sums below are the syndromes of the
  // word padded to 3,968 positions, S_k * alpha^(108 k). The Chien search
  // evaluates the same padded positions, and the decode is unchanged.
  function automatic logic [127:0] lane_row(input int unsigned k, input logic [3:0] bit_index);
    logic [127:0] row;
    gf12_t power;
    gf12_t step;
    row = '0;
    power = gf12_t'(1);
    step = gf12_alpha_pow(k);
    for (int lane = 127; lane >= 0; lane--) begin
      row = {row[126:0], power[bit_index]};
      power = gf12_mul_const(power, step);
    end
    return row;
  endfunction

  localparam gf12_t BEAT_STEP_1 = gf12_alpha_pow(128);
  localparam gf12_t BEAT_STEP_3 = gf12_alpha_pow(3 * 128);
  localparam gf12_t BEAT_STEP_5 = gf12_alpha_pow(5 * 128);

  // BEAT COUNT
  logic       in_word;
  logic [4:0] beat_index;                 // index of the next beat
  logic       beat_last;

  assign beat_last = beat_valid && !beat_first && in_word && (beat_index == 5'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word <= 1'b0;
    end else if (beat_valid && beat_first) begin
      in_word <= 1'b1;
    end else if (beat_last) begin
      in_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first)
      beat_index <= 5'd1;
    else if (beat_valid)
      beat_index <= beat_index + 5'd1;
  end

  // PARTIAL SUMS
  gf12_t partial_1;
  gf12_t partial_3;
  gf12_t partial_5;

  for (genvar j = 0; j < M; j++) begin : g_bit
    localparam logic [127:0] ROW_1 = lane_row(1, j);
    localparam logic [127:0] ROW_3 = lane_row(3, j);
    localparam logic [127:0] ROW_5 = lane_row(5, j);

    always_ff @(posedge clk) begin
      partial_1[j] <= ^(beat_data & ROW_1);
      partial_3[j] <= ^(beat_data & ROW_3);
      partial_5[j] <= ^(beat_data & ROW_5);
    end
  end

  logic       partial_first;
  logic       partial_last;
  logic [4:0] partial_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_last <= 1'b0;
    end else begin
      partial_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= beat_valid && beat_first;
    partial_tag   <= beat_tag;
  end

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (partial_first) begin
      syn_s1  <= partial_1;
      syn_s3  <= partial_3;
      syn_s5  <= partial_5;
      syn_tag <= partial_tag;
    end else begin
      syn_s1  <= gf12_mul_const(syn_s1, BEAT_STEP_1) ^ partial_1;
      syn_s3  <= gf12_mul_const(syn_s3, BEAT_STEP_3) ^ partial_3;
      syn_s5  <= gf12_mul_const(syn_s5, BEAT_STEP_5) ^ partial_5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= partial_last;
    end
  end

  // A codeword is 31 consecutive beats
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && in_word)
      assert (beat_valid);
  end

endmodule
