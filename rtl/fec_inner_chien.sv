// Inner Chien search over storage bits 1 to 2047, P positions per cycle.
module fec_inner_chien
  import fec_gf11_pkg::*;
#(
  parameter int P = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              ready,
  input  logic              load,
  input  logic [10:0][10:0] locator,
  input  logic [4:0]        degree,
  input  logic [3:0]        codeword,
  input  logic [2:0]        sram,

  output logic              chunk_valid,
  output logic              chunk_first,
  output logic              chunk_last,
  output logic [5:0]        chunk_index,
  output logic [P-1:0]      chunk_roots,
  output logic              chunk_bank,
  output logic [3:0]        chunk_codeword,
  output logic [2:0]        chunk_sram,

  output logic              decision_valid,
  output logic              decision_pass,
  output logic              decision_bank
);

  localparam int T = 10;
  localparam int GROUPS = P / 4;
  localparam int CHUNKS = (2048 + P - 1) / P;
  localparam int ALIGN = GROUPS + 1;

  // Each group evaluates four consecutive positions and hands its base on to
  // the next group one cycle later, so group g works on the chunk that group 0
  // had g cycles before.
  function automatic logic [T:1][10:0][10:0] tap_steps();
    logic [T:1][10:0][10:0] steps;

    for (int i = 1; i <= T; i++)
      steps[i] = gf11_matrix(gf11_power(-i));
    return steps;
  endfunction

  function automatic logic [T:1][10:0][10:0] chunk_steps();
    logic [T:1][10:0][10:0] steps;

    for (int i = 1; i <= T; i++)
      steps[i] = gf11_matrix(gf11_power(-P * i));
    return steps;
  endfunction

  // Flat vectors of T matrices, tap i at (i - 1) * MATRIX_BITS, because
  // Icarus does not take packed array parameters
  localparam int MATRIX_BITS = 11 * 11;
  localparam logic [T*MATRIX_BITS-1:0] TAP = tap_steps();
  localparam logic [T*MATRIX_BITS-1:0] CHUNK = chunk_steps();

  // GROUP 0 CONTROL
  logic       busy;
  logic [5:0] chunk;
  logic       bank;
  logic       final_chunk;
  logic       active;

  assign ready = !busy || final_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      chunk <= '0;
      final_chunk <= 1'b0;
      bank <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      chunk <= '0;
      final_chunk <= (CHUNKS == 1);
      bank <= !bank;
    end else if (busy) begin
      busy <= !final_chunk;
      chunk <= chunk + 1'b1;
      final_chunk <= (chunk == 6'(CHUNKS - 2));
    end
  end

  // Codeword tags, one per bank
  logic [1:0][4:0] tag_degree;
  logic [1:0][3:0] tag_codeword;
  logic [1:0][2:0] tag_sram;

  always_ff @(posedge clk) begin
    if (load) begin
      tag_degree[!bank] <= degree;
      tag_codeword[!bank] <= codeword;
      tag_sram[!bank] <= sram;
    end
  end

  // Chunk information, delayed to meet the aligned root flags. info_chunk is
  // flat because Icarus rejects a process that writes part of a packed array
  // whose other part an assign drives.
  logic [ALIGN:0]      info_valid;
  logic [ALIGN:0]      info_first;
  logic [ALIGN:0]      info_last;
  logic [ALIGN:0]      info_bank;
  logic [6*ALIGN+5:0]  info_chunk;    // six bits per stage

  assign info_valid[0] = busy;
  assign info_first[0] = (chunk == '0);
  assign info_last[0] = final_chunk;
  assign info_bank[0] = bank;
  assign info_chunk[5:0] = chunk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      info_valid[ALIGN:1] <= '0;
    else
      info_valid[ALIGN:1] <= info_valid[ALIGN-1:0];
  end

  always_ff @(posedge clk) begin
    info_first[ALIGN:1] <= info_first[ALIGN-1:0];
    info_last[ALIGN:1] <= info_last[ALIGN-1:0];
    info_bank[ALIGN:1] <= info_bank[ALIGN-1:0];
    info_chunk[6*ALIGN+5:6] <= info_chunk[6*ALIGN-1:0];
  end

  assign active = |info_valid;

  // EVALUATION GROUPS
  logic search_clk;

  fec_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (active || load),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  logic [GROUPS-1:0][T:0][10:0] handoff;
  logic [GROUPS-1:0][3:0]       zero;

  // tap and sum are unpacked arrays because Icarus takes a variable index
  // only in the last dimension of a packed array.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [T:0][10:0]      coefficient;
    logic [10:0]           tap [T:0][3:0];
    logic [T:0][10:0]      next;
    logic [10:0]           sum [3:0];
    logic [3:0][10:0]      value;
    logic [3:0]            found;

    always_comb begin
      for (int b = 0; b < 4; b++)
        tap[0][b] = coefficient[0];
      next[0] = coefficient[0];
      for (int i = 1; i <= T; i++) begin
        tap[i][0] = coefficient[i];
        for (int b = 1; b < 4; b++)
          tap[i][b] = gf11_apply(tap[i][b - 1], TAP[(i - 1) * MATRIX_BITS +: MATRIX_BITS]);
        next[i] = gf11_apply(tap[i][3], TAP[(i - 1) * MATRIX_BITS +: MATRIX_BITS]);
      end

      for (int b = 0; b < 4; b++) begin
        for (int m = 0; m < 11; m++) begin
          logic [T:0] terms;
          for (int i = 0; i <= T; i++)
            terms[i] = tap[i][b][m];
          sum[b][m] = ^terms;
        end
      end
    end

    if (g == 0) begin : g_first
      always_ff @(posedge search_clk) begin
        if (load) begin
          coefficient <= locator;
        end else begin
          for (int i = 1; i <= T; i++)
            coefficient[i] <= gf11_apply(coefficient[i], CHUNK[(i - 1) * MATRIX_BITS +: MATRIX_BITS]);
        end
      end
    end else begin : g_later
      always_ff @(posedge search_clk) begin
        coefficient <= handoff[g - 1];
      end
    end

    // Sum, then zero detection one cycle later
    always_ff @(posedge search_clk) begin
      for (int b = 0; b < 4; b++) begin
        value[b] <= sum[b];
        found[b] <= (value[b] == '0);
      end
    end

    assign handoff[g] = next;
    assign zero[g] = found;
  end

  // ALIGNMENT
  // Group g is GROUPS - 1 - g cycles ahead of the last group.
  logic [P-1:0] aligned;

  for (genvar g = 0; g < GROUPS; g++) begin : g_align
    localparam int DEPTH = GROUPS - 1 - g;
    if (DEPTH == 0) begin : g_direct
      assign aligned[4 * g +: 4] = zero[g];
    end else begin : g_delay
      logic [DEPTH-1:0][3:0] delay;

      always_ff @(posedge search_clk) begin
        delay[0] <= zero[g];
        for (int d = 1; d < DEPTH; d++)
          delay[d] <= delay[d - 1];
      end

      assign aligned[4 * g +: 4] = delay[DEPTH - 1];
    end
  end

  // POSITION RULES
  // Storage bit 0 is never evaluated, and a root on padding (1 to 3, 64 to
  // 67) fails the codeword. P divides 128, so both rules touch only the chunks
  // that hold storage bits 0 and 64.
  localparam int PAD_CHUNK = 64 / P;
  localparam logic [P-1:0] FIRST_PADDING = P'(4'b1110);
  localparam logic [P-1:0] LATER_PADDING = P'(4'b1111);

  logic [P-1:0] evaluated;
  logic [P-1:0] padding;
  logic [P-1:0] roots;
  logic         at_first_chunk;
  logic         at_padding_chunk;

  always_ff @(posedge clk) begin
    at_first_chunk <= (info_chunk[6*(ALIGN-1) +: 6] == 6'd0);
    at_padding_chunk <= (info_chunk[6*(ALIGN-1) +: 6] == 6'(PAD_CHUNK));
  end

  always_comb begin
    evaluated = '1;
    padding = '0;
    if (at_first_chunk) begin
      evaluated[0] = 1'b0;
      padding = FIRST_PADDING;
    end else if (at_padding_chunk) begin
      padding = LATER_PADDING;
    end
  end

  assign roots = aligned & evaluated;

  assign chunk_valid = info_valid[ALIGN];
  assign chunk_first = info_first[ALIGN];
  assign chunk_index = info_chunk[6*ALIGN +: 6];
  assign chunk_roots = roots;
  assign chunk_last = info_last[ALIGN];
  assign chunk_bank = info_bank[ALIGN];
  assign chunk_codeword = tag_codeword[info_bank[ALIGN]];
  assign chunk_sram = tag_sram[info_bank[ALIGN]];

  // ROOT COUNT
  logic [5:0] chunk_count;
  logic       count_valid;
  logic       count_first;
  logic       count_last;
  logic       count_bank;
  logic [5:0] count_chunk;
  logic       count_padding;

  always_comb begin
    chunk_count = '0;
    for (int q = 0; q < P; q++)
      chunk_count = chunk_count + 6'(roots[q]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= chunk_valid;
  end

  always_ff @(posedge clk) begin
    count_chunk <= chunk_count;
    count_first <= chunk_first;
    count_last <= chunk_last;
    count_bank <= chunk_bank;
    count_padding <= |(roots & padding);
  end

  // Running totals saturate at 31, above any degree the search can accept
  logic [4:0] total;
  logic       total_padding;
  logic [5:0] total_next;
  logic [4:0] total_sum;
  logic       padding_sum;

  assign total_next = (count_first ? 6'd0 : 6'(total)) + count_chunk;
  assign total_sum = (total_next > 6'd31) ? 5'd31 : total_next[4:0];
  assign padding_sum = count_padding || (!count_first && total_padding);

  always_ff @(posedge clk) begin
    if (count_valid) begin
      total <= total_sum;
      total_padding <= padding_sum;
    end
  end

  // DECISION
  always_ff @(posedge clk) begin
    if (!rst_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= count_valid && count_last;
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_last) begin
      decision_pass <= (tag_degree[count_bank] <= 5'(T)) &&
                       (total_sum == tag_degree[count_bank]) &&
                       !padding_sum;
      decision_bank <= count_bank;
    end
  end

endmodule
