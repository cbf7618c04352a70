// Binary inversionless Berlekamp-Massey for the outer code, two cycles per step.
module fec_outer_bm (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          syn_valid,
  input  logic [4:0]                    syn_tag,
  input  fec_gf12_pkg::gf12_t           syn_s1,
  input  fec_gf12_pkg::gf12_t           syn_s3,
  input  fec_gf12_pkg::gf12_t           syn_s5,

  output logic                          solve_done,       // solve_lambda is final in this cycle
  output fec_gf12_pkg::gf12_t [3:0]     solve_lambda,
  output logic [2:0]                    solve_degree,
  output logic [4:0]                    solve_tag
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

  // CONTROL
  logic       busy;
  logic [1:0] step;                       // r
  logic       update_phase;               // 0 computes delta, 1 updates the polynomials

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (syn_valid) begin
      busy <= 1'b1;
    end else if (busy && update_phase && step == 2'd2) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (syn_valid) begin
      step         <= 2'd0;
      update_phase <= 1'b0;
    end else if (busy) begin
      update_phase <= !update_phase;
      if (update_phase)
        step <= step + 2'd1;
    end
  end

  assign solve_done = busy && update_phase && step == 2'd2;

  // The solver is busy 6 cycles in 31, and its state changes only at a load
  // or an update, so it sits behind a clock gate.
  logic step_clk;

  fec_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (syn_valid || (busy && update_phase)),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // SOLVER STATE
  gf12_t [3:0] window;                    // S_(2r+1-i)
  gf12_t [3:0] ahead;                     // S_(2r+3), S_(2r+2), S_(2r+5), S_(2r+4)
  gf12_t [3:0] lambda;
  gf12_t [2:0] b_poly;                    // B, kept to degree 2 since only x B enters lambda
  gf12_t       gamma;
  gf12_t       delta;
  logic [2:0]  degree;                    // L

  // All four terms are summed. Lambda_i is zero above L, so the sum equals
  // the one limited to i <= min(L, 2r).
  gf12_t delta_next;

  always_comb begin
    delta_next = '0;
    for (int i = 0; i < 4; i++)
      delta_next = delta_next ^ gf12_mul(lambda[i], window[i]);
  end

  // Delta is taken in every cycle. Only the value from the first cycle of a
  // step is used, in the second.
  always_ff @(posedge clk) begin
    delta <= delta_next;
  end

  // Lambda' = gamma Lambda + delta x B
  gf12_t [3:0] lambda_next;
  logic        grow;
  logic [2:0]  grown_degree;

  always_comb begin
    lambda_next[0] = gf12_mul(gamma, lambda[0]);
    for (int i = 1; i < 4; i++)
      lambda_next[i] = gf12_mul(gamma, lambda[i]) ^ gf12_mul(delta, b_poly[i-1]);
  end

  assign grow         = (delta != '0) && (degree <= {1'b0, step});
  assign grown_degree = {step, 1'b1} - degree;

  always_ff @(posedge step_clk) begin
    if (syn_valid) begin
      window[0] <= syn_s1;
      window[1] <= '0;
      window[2] <= '0;
      window[3] <= '0;
      ahead[0]  <= syn_s3;
      ahead[1]  <= gf12_square(syn_s1);
      ahead[2]  <= syn_s5;
      ahead[3]  <= gf12_square(gf12_square(syn_s1));
      lambda    <= {gf12_t'(0), gf12_t'(0), gf12_t'(0), gf12_t'(1)};
      b_poly    <= {gf12_t'(0), gf12_t'(0), gf12_t'(1)};
      gamma     <= gf12_t'(1);
      degree    <= 3'd0;
      solve_tag <= syn_tag;
    end else begin
      window[0] <= ahead[0];
      window[1] <= ahead[1];
      window[2] <= window[0];
      window[3] <= window[1];
      ahead[0]  <= ahead[2];
      ahead[1]  <= ahead[3];
      lambda    <= lambda_next;
      if (grow) begin
        b_poly[0] <= '0;
        b_poly[1] <= lambda[0];
        b_poly[2] <= lambda[1];
        gamma     <= delta;
        degree    <= grown_degree;
      end else begin
        b_poly[0] <= '0;
        b_poly[1] <= '0;
        b_poly[2] <= b_poly[0];
      end
    end
  end

  assign solve_lambda = lambda_next;
  assign solve_degree = grow ? grown_degree : degree;

  // Locator degree never exceeds L
  always_ff @(posedge clk) begin
    if (checks_armed && busy && !update_phase) begin
      assert (degree >= 3'd1 || lambda[1] == '0);
      assert (degree >= 3'd2 || lambda[2] == '0);
      assert (degree >= 3'd3 || lambda[3] == '0);
    end
  end

endmodule
