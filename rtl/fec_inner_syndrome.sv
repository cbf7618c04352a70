// Odd inner syndromes S1 to S19, P storage bits per cycle.
module fec_inner_syndrome
  import fec_gf11_pkg::*;
#(
  parameter int P = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              row_valid,
  input  logic              row_first,
  input  logic              row_last,
  input  logic [3:0]        row_codeword,
  input  logic [2:0]        row_sram,
  input  logic [127:0]      row_data,

  output logic              done,
  output logic [3:0]        done_codeword,
  output logic [2:0]        done_sram,
  output logic [9:0][10:0]  syndromes    // S1, S3, ..., S19
);

  localparam int CHUNKS = 128 / P;
  function automatic int index_bits(input int count);
    int bits;

    bits = 1;
    while ((1 << bits) < count)
      bits++;
    return bits;
  endfunction

  localparam int PHASE_BITS = index_bits(CHUNKS);

  // Chunks are taken in ascending order, so Horner's rule steps by alpha^(-jP)
  // and every chunk bit i carries the weight alpha^(j(i + 2048 - P)).
  function automatic logic [10*11*P-1:0] chunk_weights();
    logic [10*11*P-1:0] weights;
    logic [10:0] value;
    logic [10:0] step;

    for (int index = 0; index < 10; index++) begin
      value = gf11_power((2 * index + 1) * (2048 - P));
      step = gf11_power(2 * index + 1);
      for (int i = 0; i < P; i++) begin
        for (int m = 0; m < 11; m++)
          weights[(11 * index + m) * P + i] = value[m];
        value = gf11_mul_serial(value, step);
      end
    end
    return weights;
  endfunction

  function automatic logic [9:0][10:0][10:0] horner_steps();
    logic [9:0][10:0][10:0] steps;

    for (int index = 0; index < 10; index++)
      steps[index] = gf11_matrix(gf11_power(-P * (2 * index + 1)));
    return steps;
  endfunction

  // Flat vectors, because Icarus does not take packed array parameters.
  // Weight row (index, m) starts at bit (11 * index + m) * P.
  localparam int MATRIX_BITS = 11 * 11;
  localparam logic [10*11*P-1:0] WEIGHTS = chunk_weights();
  localparam logic [10*MATRIX_BITS-1:0] STEPS = horner_steps();

  // ROW BUFFER
  // The row moves down by one chunk per cycle, so the partial sums always
  // take the same P bits.
  logic                  row_clk;
  logic [127:0]          row_buffer;
  logic                  buffer_last;
  logic [3:0]            buffer_codeword;
  logic [2:0]            buffer_sram;
  logic                  active;

  fec_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_valid || active),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_valid) begin
      row_buffer <= row_data;
      buffer_last <= row_last;
      buffer_codeword <= row_codeword;
      buffer_sram <= row_sram;
    end else begin
      row_buffer <= row_buffer >> P;
    end
  end

  // CHUNK SEQUENCE
  logic [PHASE_BITS-1:0] phase;
  logic                  phase_end;
  logic                  chunk_first;   // first chunk of a codeword

  assign phase_end = (phase == PHASE_BITS'(CHUNKS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      chunk_first <= 1'b0;
    end else if (row_valid) begin
      active <= 1'b1;
      phase <= '0;
      chunk_first <= row_first;
    end else begin
      chunk_first <= 1'b0;
      if (active) begin
        active <= !phase_end;
        phase <= phase + 1'b1;
      end
    end
  end

  // PARTIAL SUMS AND ACCUMULATORS
  logic [P-1:0]          chunk;
  logic [10:0]           partial [9:0];   // unpacked for Icarus, see fec_inner_chien
  logic                  accumulator_clk;

  assign chunk = row_buffer[P-1:0];

  always_comb begin
    for (int index = 0; index < 10; index++)
      for (int m = 0; m < 11; m++)
        partial[index][m] = ^(chunk & WEIGHTS[(11 * index + m) * P +: P]);
  end

  fec_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int index = 0; index < 10; index++) begin
      if (chunk_first)
        syndromes[index] <= partial[index];
      else
        syndromes[index] <= gf11_apply(syndromes[index], STEPS[index * MATRIX_BITS +: MATRIX_BITS]) ^ partial[index];
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= active && phase_end && buffer_last;
  end

  always_ff @(posedge clk) begin
    if (active && phase_end && buffer_last) begin
      done_codeword <= buffer_codeword;
      done_sram <= buffer_sram;
    end
  end

endmodule
