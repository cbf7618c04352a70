// Shift and capture checks for one scan chain of the scan bench.
module scan_chain_check #(
  parameter string             NAME          = "scan_in",
  parameter int                LENGTH        = 1,
  parameter int                LOAD_CYCLES   = 2,
  parameter bit                HEAD_POLARITY = 1'b0,  // scan_out against scan_in, LENGTH cycles later
  parameter logic [LENGTH-1:0] POLARITY      = '0,    // scan_out against each flop's state
  parameter logic [31:0]       SEED          = 32'h1
) (
  input  logic              clk,
  input  logic              strobe,
  input  int                cycle,
  input  logic [LENGTH-1:0] d,
  input  logic [LENGTH-1:0] qn,
  input  logic [LENGTH-1:0] clock_on,
  output logic              scan_in,
  input  logic              scan_out,
  output logic              passed
);

  logic [31:0]       pattern = SEED;
  logic [LENGTH-1:0] sent = '0;
  logic [LENGTH-1:0] expected = '0;
  int                shift_checks = 0;
  int                shift_errors = 0;
  int                capture_errors = 0;
  int                first_shift_error = -1;
  int                first_capture_error = -1;

  initial passed = 1'b0;
  initial scan_in = 1'b0;

  // LOAD AND SHIFT CHECK
  // scan_out is read on the falling edge, half a period after the chain moved.
  always @(negedge clk) begin
    if (cycle >= LENGTH && cycle <= LOAD_CYCLES) begin
      shift_checks <= shift_checks + 1;
      if (scan_out !== (sent[LENGTH-1] ^ HEAD_POLARITY)) begin
        shift_errors <= shift_errors + 1;
        if (first_shift_error < 0)
          first_shift_error <= cycle;
      end
    end
    scan_in <= pattern[0];
    sent <= {sent[LENGTH-2:0], pattern[0]};
    pattern <= {1'b0, pattern[31:1]} ^ (pattern[0] ? 32'h80200003 : 32'h0);
  end

  // CAPTURE
  // A flop behind a closed clock gate keeps its state through the capture edge.
  always @(posedge strobe) begin
    if (cycle == LOAD_CYCLES)
      expected <= ((clock_on & d) | (~clock_on & ~qn)) ^ POLARITY;
  end

  // UNLOAD
  always @(negedge clk) begin
    if (cycle > LOAD_CYCLES && cycle <= LOAD_CYCLES + LENGTH) begin
      if (scan_out !== expected[LENGTH-1]) begin
        capture_errors <= capture_errors + 1;
        if (first_capture_error < 0)
          first_capture_error <= LOAD_CYCLES + LENGTH - cycle;
      end
      expected <= {expected[LENGTH-2:0], 1'b0};
    end
  end

  // REPORT
  always @(negedge clk) begin
    if (cycle == LOAD_CYCLES + LENGTH + 1) begin
      passed <= shift_checks > 0 && shift_errors == 0 && capture_errors == 0;
      $display("chain %s length %0d shift %0d/%0d errors first cycle %0d capture %0d/%0d errors first flop %0d",
               NAME, LENGTH, shift_errors, shift_checks, first_shift_error,
               capture_errors, LENGTH, first_capture_error);
    end
  end

endmodule
