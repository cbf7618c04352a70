// Holds each inner codeword's roots until its decision and writes the flips back.
module fec_inner_corrector #(
  parameter int P = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chunk_valid,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [5:0]   chunk_index,
  input  logic [P-1:0] chunk_roots,
  input  logic         chunk_bank,
  input  logic [3:0]   chunk_codeword,
  input  logic [2:0]   chunk_sram,

  input  logic         decision_valid,
  input  logic         decision_pass,
  input  logic         decision_bank,

  output logic         read_request,
  output logic [2:0]   read_sram,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  output logic         write_request,
  output logic [2:0]   write_sram,
  output logic [7:0]   write_row,
  input  logic         write_grant,
  output logic         writing,       // a row is written in this cycle
  output logic [127:0] write_data,
  output logic [127:0] write_mask,

  output logic         holding,       // a row is between its read and its write
  output logic [2:0]   holding_sram,
  output logic         codeword_done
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

  localparam int ENTRIES = 10;
  localparam int SEGMENTS = 128 / P;
  function automatic int index_bits(input int count);
    int bits;

    bits = 1;
    while ((1 << bits) < count)
      bits++;
    return bits;
  endfunction

  localparam int SEGMENT_BITS = index_bits(SEGMENTS);

  // ROOT BANKS
  // A codeword passes with at most ten roots, so ten chunks with roots are
  // enough. Two banks let the next codeword's search run during write-back.
  logic [5:0]                     entry_chunk [1:0][ENTRIES-1:0];
  logic [P-1:0]                   entry_roots [1:0][ENTRIES-1:0];
  logic [1:0][3:0]                entry_count;
  logic                           chunk_any;
  logic [3:0]                     write_index;
  logic [3:0]                     count_after;

  assign chunk_any = chunk_valid && (chunk_roots != '0);
  assign write_index = chunk_first ? 4'd0 : entry_count[chunk_bank];
  assign count_after = (chunk_any && write_index < 4'(ENTRIES)) ? write_index + 1'b1 : write_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_count <= '0;
    else if (chunk_valid)
      entry_count[chunk_bank] <= count_after;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic         entry_clk;
      logic [5:0]   stored_chunk;
      logic [P-1:0] stored_roots;

      fec_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (chunk_any && (chunk_bank == 1'(bank)) && (write_index == 4'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_chunk <= chunk_index;
        stored_roots <= chunk_roots;
      end

      assign entry_chunk[bank][entry] = stored_chunk;
      assign entry_roots[bank][entry] = stored_roots;
    end
  end

  // SESSION
  // A session starts when the last chunk of a codeword with roots reaches its
  // bank and ends after the last write-back, or at a failing decision. Rows
  // are built before the decision, but reads wait for a pass, so a failing
  // codeword never holds a row.
  logic       applying;
  logic       passed;
  logic       apply_bank;
  logic [3:0] apply_codeword;
  logic [2:0] apply_sram;
  logic [3:0] apply_count;
  logic       start_apply;
  logic       own_decision;
  logic       read_allowed;

  assign start_apply = chunk_valid && chunk_last && (count_after != '0);
  assign own_decision = decision_valid && applying && (decision_bank == apply_bank);
  assign read_allowed = passed || (own_decision && decision_pass);

  always_ff @(posedge clk) begin
    if (start_apply) begin
      apply_bank <= chunk_bank;
      apply_codeword <= chunk_codeword;
      apply_sram <= chunk_sram;
      apply_count <= count_after;
    end
  end

  // ENTRY PREFETCH
  // The entry to take next and the row of the one after it are registered a
  // cycle ahead. An entry written in the same cycle is forwarded.
  logic [3:0]              build_index;
  logic [3:0]              fetch_index;
  logic                    fetch_bank;
  logic [5:0]              head_chunk;
  logic [P-1:0]            head_roots;
  logic [5:0]              second_chunk;
  logic                    build_take;

  function automatic logic [5+P:0] fetched(input logic bank, input logic [3:0] index);
    if (chunk_any && chunk_bank == bank && write_index == index)
      return {chunk_index, chunk_roots};
    else if (index < 4'(ENTRIES))
      return {entry_chunk[bank][index], entry_roots[bank][index]};
    else
      return '0;
  endfunction

  assign fetch_bank = start_apply ? chunk_bank : apply_bank;
  assign fetch_index = start_apply ? 4'd0 : (build_take ? build_index + 1'b1 : build_index);

  logic [5+P:0] second_entry;

  assign second_entry = fetched(fetch_bank, fetch_index + 1'b1);

  always_ff @(posedge clk) begin
    {head_chunk, head_roots} <= fetched(fetch_bank, fetch_index);
    second_chunk <= second_entry[5+P:P];
  end

  // ROW SLOTS
  typedef enum logic [2:0] {
    FREE,
    BUILD,
    READY,
    READ_ISSUED,
    READING
  } slot_state_t;

  slot_state_t [1:0]       slot_state;
  logic [1:0][3:0]         slot_row;
  logic [1:0][127:0]       slot_mask;
  logic                    build_slot;
  logic                    read_slot;

  logic [3:0]              head_row;
  logic [SEGMENT_BITS-1:0] head_segment;
  logic                    entries_left;
  logic                    row_complete;
  logic [1:0]              is_reading;
  logic [1:0]              is_held;
  logic                    capture_slot;

  assign head_row = 4'(head_chunk / SEGMENTS);
  assign head_segment = SEGMENT_BITS'(head_chunk % SEGMENTS);
  assign entries_left = applying && (build_index < apply_count);

  // A row is ready with the entry after which the list moves to another row
  assign row_complete = (build_index + 1'b1 >= apply_count) || (4'(second_chunk / SEGMENTS) != head_row);
  assign build_take = entries_left &&
                      (slot_state[build_slot] == FREE || slot_state[build_slot] == BUILD);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      is_reading[slot] = (slot_state[slot] == READING);
      is_held[slot] = (slot_state[slot] == READ_ISSUED) || (slot_state[slot] == READING);
    end
  end

  assign capture_slot = is_reading[1];

  // WRITE STAGE
  // The corrected row is formed as the old one comes off the bus and waits in
  // one register for its write, which frees its slot for the next row. A row
  // that comes off the bus while an earlier one still waits goes back to be
  // read again. Its write may be granted in the cycle of the capture.
  logic         write_waiting;
  logic [3:0]   waiting_row;
  logic [127:0] new_row;
  logic [127:0] new_mask;
  logic         capture;

  assign capture = |is_reading && !write_waiting;

  assign read_request = read_allowed && (slot_state[read_slot] == READY) && !write_waiting;
  assign read_sram = apply_sram;
  assign read_row = {apply_codeword, slot_row[read_slot]};

  assign write_request = write_waiting || capture;
  assign write_sram = apply_sram;
  assign write_row = {apply_codeword, write_waiting ? waiting_row : slot_row[capture_slot]};

  assign write_mask = new_mask;
  assign write_data = new_row;

  assign holding = |is_held || write_waiting || writing;
  assign holding_sram = apply_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applying <= 1'b0;
      passed <= 1'b0;
      build_index <= '0;
      build_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
      write_waiting <= 1'b0;
      writing <= 1'b0;
      codeword_done <= 1'b0;
    end else begin
      codeword_done <= 1'b0;
      writing <= write_request && write_grant;
      write_waiting <= write_request && !write_grant;

      if (start_apply) begin
        applying <= 1'b1;
        passed <= 1'b0;
        build_index <= '0;
        build_slot <= 1'b0;
        read_slot <= 1'b0;
      end

      if (build_take) begin
        build_index <= build_index + 1'b1;
        if (row_complete) begin
          slot_state[build_slot] <= READY;
          build_slot <= !build_slot;
        end else begin
          slot_state[build_slot] <= BUILD;
        end
      end

      if (read_request && read_grant) begin
        slot_state[read_slot] <= READ_ISSUED;
        read_slot <= !read_slot;
      end

      for (int slot = 0; slot < 2; slot++)
        if (slot_state[slot] == READ_ISSUED)
          slot_state[slot] <= READING;

      if (|is_reading) begin
        if (capture) begin
          slot_state[capture_slot] <= FREE;
        end else begin
          slot_state[capture_slot] <= READY;
          read_slot <= capture_slot;
        end
      end

      if (passed && !entries_left && slot_state[0] == FREE && slot_state[1] == FREE &&
          !write_waiting && !writing) begin
        applying <= 1'b0;
        passed <= 1'b0;
        codeword_done <= 1'b1;
      end

      // A decision without a session of its own has nothing to write back
      if (decision_valid) begin
        if (!own_decision) begin
          codeword_done <= 1'b1;
        end else if (decision_pass) begin
          passed <= 1'b1;
        end else begin
          applying <= 1'b0;
          slot_state[0] <= FREE;
          slot_state[1] <= FREE;
          codeword_done <= 1'b1;
        end
      end
    end
  end

  // SLOT REGISTERS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] placed;
    logic [3:0]   stored_row;
    logic [127:0] stored_mask;

    // A shift, not an indexed part-select, since Yosys writes the latter as an
    // out-of-range select that Verilator reads differently.
    assign placed = 128'(head_roots) << (head_segment * P);

    fec_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (build_take && (build_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_row <= head_row;
      if (slot_state[slot] == FREE)
        stored_mask <= placed;
      else
        stored_mask <= stored_mask | placed;
    end

    assign slot_row[slot] = stored_row;
    assign slot_mask[slot] = stored_mask;
  end

  logic new_clk;

  fec_clock_gate u_new_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_row <= read_data ^ slot_mask[capture_slot];
    new_mask <= slot_mask[capture_slot];
    waiting_row <= slot_row[capture_slot];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      one_session: assert (!(start_apply && applying));
      bank_free: assert (!(chunk_valid && chunk_first && applying && chunk_bank == apply_bank));
      rows_apart: assert (!(slot_state[0] != FREE && slot_state[1] != FREE && slot_row[0] == slot_row[1]));
      one_capture: assert (!(is_reading[0] && is_reading[1]));
    end
  end

endmodule
