// Folded inversionless Berlekamp-Massey for the inner code, two cycles per step.
module fec_inner_bm
  import fec_gf11_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [9:0][10:0]  syndromes,      // S1, S3, ..., S19
  input  logic [3:0]        start_codeword,
  input  logic [2:0]        start_sram,

  output logic              result_valid,
  input  logic              result_taken,
  output logic [10:0][10:0] locator,
  output logic [4:0]        degree,
  output logic [3:0]        codeword,
  output logic [2:0]        sram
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

  localparam int T = 10;

  // SYNDROME LINE
  // line[q] holds S(19 - q) at load and moves up two places per step, so
  // line[18 + i] is S(2r + 1 - i) in step r. Entries above 18 start at zero
  // and stay masked until real syndromes reach them.
  logic [26:0][10:0] line;
  logic [18:0][10:0] loaded;

  // The matrices are flat vectors because Icarus does not take packed array
  // parameters. gf11_apply reads them as rows of 11 bits.
  localparam logic [120:0] SQUARE = gf11_frobenius(1);
  localparam logic [120:0] FOURTH = gf11_frobenius(2);
  localparam logic [120:0] EIGHTH = gf11_frobenius(3);
  localparam logic [120:0] SIXTEENTH = gf11_frobenius(4);

  always_comb begin
    for (int n = 1; n <= 19; n++) begin
      if (n % 2 == 1)
        loaded[19 - n] = syndromes[(n - 1) / 2];
      else if (n % 16 == 0)
        loaded[19 - n] = gf11_apply(syndromes[(n / 16 - 1) / 2], SIXTEENTH);
      else if (n % 8 == 0)
        loaded[19 - n] = gf11_apply(syndromes[(n / 8 - 1) / 2], EIGHTH);
      else if (n % 4 == 0)
        loaded[19 - n] = gf11_apply(syndromes[(n / 4 - 1) / 2], FOURTH);
      else
        loaded[19 - n] = gf11_apply(syndromes[(n / 2 - 1) / 2], SQUARE);
    end
  end

  // CONTROL
  logic       busy;
  logic       phase;        // 0 discrepancy, 1 update
  logic [3:0] step;
  logic       step_end;

  assign step_end = busy && phase && (step == 4'(T - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        phase <= 1'b0;
        step <= '0;
      end else if (busy) begin
        phase <= !phase;
        if (phase)
          step <= step + 1'b1;
        if (step_end)
          busy <= 1'b0;
      end

      if (step_end)
        result_valid <= 1'b1;
      else if (result_taken)
        result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      codeword <= start_codeword;
      sram <= start_sram;
    end
  end

  // SHARED MULTIPLIERS
  // Discrepancy cycle: products 0 to 10 give delta, 11 to 15 give gamma times
  // lambda 0 to 4. Update cycle: products 0 to 9 give delta times B, 10 to 15
  // give gamma times lambda 5 to 10. The operands are registered at the end of
  // the cycle before, so no select lies in front of a multiplier.
  logic [9:0][10:0]  bpoly;
  logic [10:0]       gamma;
  logic [10:0]       delta;
  logic [4:0][10:0]  gamma_low;
  logic [15:0][10:0] operand_a;
  logic [15:0][10:0] operand_b;
  logic [10:0]       product [15:0];  // unpacked for Icarus, see fec_inner_chien
  logic [10:0]       delta_next;
  logic [10:0][10:0] locator_next;
  logic              exchange;
  logic [4:0]        degree_next;
  logic [10:0]       gamma_next;
  logic [10:0]       in_range_next;

  for (genvar k = 0; k < 16; k++) begin : g_multiplier
    assign product[k] = gf11_mul(operand_a[k], operand_b[k]);
  end

  always_comb begin
    for (int m = 0; m < 11; m++) begin
      logic [T:0] terms;
      for (int i = 0; i <= T; i++)
        terms[i] = product[i][m];
      delta_next[m] = ^terms;
    end

    locator_next[0] = gamma_low[0];
    for (int i = 1; i < 5; i++)
      locator_next[i] = gamma_low[i] ^ product[i - 1];
    for (int i = 5; i < T; i++)
      locator_next[i] = product[11 + i - 5] ^ product[i - 1];
    locator_next[10] = product[10] ^ product[9];
  end

  assign exchange = (delta != '0) && (degree <= 5'(step));
  assign degree_next = exchange ? 5'(2 * step + 1) - degree : degree;
  assign gamma_next = exchange ? delta : gamma;

  // Only lambda 0 to min(L, 2r) enter the next discrepancy
  always_comb begin
    for (int i = 0; i <= T; i++)
      in_range_next[i] = (5'(i) <= degree_next) && (i <= 2 * (int'(step) + 1));
  end

  // DATAPATH REGISTERS
  logic bm_clk;

  fec_clock_gate u_bm_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (bm_clk)
  );

  always_ff @(posedge bm_clk) begin
    if (start) begin
      locator <= '0;
      locator[0] <= 11'd1;
      bpoly <= '0;
      bpoly[0] <= 11'd1;
      gamma <= 11'd1;
      degree <= '0;
      line[18:0] <= loaded;
      line[26:19] <= '0;

      operand_a <= '0;
      operand_a[0] <= 11'd1;
      operand_a[11] <= 11'd1;
      operand_b <= '0;
      operand_b[0] <= loaded[18];
      for (int j = 0; j < 5; j++)
        operand_b[11 + j] <= 11'd1;
    end else if (!phase) begin
      delta <= delta_next;
      for (int j = 0; j < 5; j++)
        gamma_low[j] <= product[11 + j];

      for (int i = 0; i < T; i++) begin
        operand_a[i] <= bpoly[i];
        operand_b[i] <= delta_next;
      end
      operand_a[10] <= locator[10];
      operand_b[10] <= gamma;
      for (int j = 0; j < 5; j++) begin
        operand_a[11 + j] <= locator[5 + j];
        operand_b[11 + j] <= gamma;
      end
    end else begin
      locator <= locator_next;
      degree <= degree_next;
      gamma <= gamma_next;
      if (exchange)
        bpoly <= {locator[8:0], 11'd0};
      else
        bpoly <= {bpoly[7:0], 22'd0};
      line <= {line[24:0], 22'd0};

      for (int i = 0; i <= T; i++) begin
        operand_a[i] <= in_range_next[i] ? locator_next[i] : 11'd0;
        operand_b[i] <= line[16 + i];
      end
      for (int j = 0; j < 5; j++) begin
        operand_a[11 + j] <= locator_next[j];
        operand_b[11 + j] <= gamma_next;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      idle_at_start: assert (!(start && busy));
  end

endmodule
