// Counts the bits that the row writes of a cycle correct to one and to zero.
module fec_slice_stats (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         inner_write,
  input  logic [127:0] inner_mask,
  input  logic [127:0] inner_row,     // the row as written
  input  logic         flip_write,
  input  logic [127:0] flip_mask,
  input  logic [127:0] flip_row,

  output logic [3:0]   stat_ones,
  output logic [3:0]   stat_zeros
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

  function automatic logic [4:0] ones_in_16(input logic [15:0] bits);
    logic [4:0] count;

    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(bits[i]);
    return count;
  endfunction

  // FIRST STAGE: COUNTS PER 16 BITS
  // The router never grants both engines a write in the same cycle.
  logic [127:0]         to_one;
  logic [127:0]         to_zero;
  logic [1:0][7:0][4:0] partial;

  assign to_one = ({128{inner_write}} & inner_mask & inner_row) |
                  ({128{flip_write}} & flip_mask & flip_row);
  assign to_zero = ({128{inner_write}} & inner_mask & ~inner_row) |
                   ({128{flip_write}} & flip_mask & ~flip_row);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      partial[0][g] <= ones_in_16(to_one[16 * g +: 16]);
      partial[1][g] <= ones_in_16(to_zero[16 * g +: 16]);
    end
  end

  // SECOND STAGE: HALF TOTALS
  logic [1:0][1:0][6:0] half;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half[0][h] <= 7'(partial[0][4 * h]) + 7'(partial[0][4 * h + 1]) +
                    7'(partial[0][4 * h + 2]) + 7'(partial[0][4 * h + 3]);
      half[1][h] <= 7'(partial[1][4 * h]) + 7'(partial[1][4 * h + 1]) +
                    7'(partial[1][4 * h + 2]) + 7'(partial[1][4 * h + 3]);
    end
  end

  // THIRD STAGE: TOTALS
  // A row write never corrects more than 13 bits, so the totals saturate at
  // 15 only when a mask breaks that rule.
  logic [7:0] ones_total;
  logic [7:0] zeros_total;

  assign ones_total = 8'(half[0][0]) + 8'(half[0][1]);
  assign zeros_total = 8'(half[1][0]) + 8'(half[1][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ones <= '0;
      stat_zeros <= '0;
    end else begin
      stat_ones <= (ones_total > 8'd15) ? 4'd15 : ones_total[3:0];
      stat_zeros <= (zeros_total > 8'd15) ? 4'd15 : zeros_total[3:0];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      one_write_counted: assert (!(inner_write && flip_write));
  end

endmodule
