// Queue of outer-pass read-modify-writes, applied in order in free SRAM cycles.
module fec_slice_flip_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            push,
  input  logic [2:0]      push_sram,
  input  logic [7:0]      push_row,
  input  logic [127:0]    push_mask,

  output logic            read_request,
  output logic [2:0]      read_sram,
  output logic [7:0]      read_row,
  input  logic            read_grant,
  input  logic [127:0]    read_data,

  output logic            write_request,
  output logic [2:0]      write_sram,
  output logic [7:0]      write_row,
  input  logic            write_grant,
  output logic            writing,      // the row is written in this cycle
  output logic [127:0]    write_data,
  output logic [127:0]    write_mask,

  output logic            holding,
  output logic [2:0]      holding_sram,

  output logic [3:0]      entry_valid,
  output logic [3:0][2:0] entry_sram,
  output logic [3:0][7:0] entry_row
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

  localparam int DEPTH = 4;

  // ENTRIES
  // The head is always entry 0, and a pop moves every entry down by one.
  logic [DEPTH-1:0][127:0] entry_mask;
  logic [2:0]              count;
  logic                    pop;
  logic [2:0]              push_index;

  assign push_index = count - 3'(pop);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic         take_push;
    logic [2:0]   stored_sram;
    logic [7:0]   stored_row;
    logic [127:0] stored_mask;

    assign take_push = push && (push_index == 3'(entry));

    fec_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take_push || pop),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (entry == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        stored_sram <= push_sram;
        stored_row <= push_row;
        stored_mask <= push_mask;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        if (take_push) begin
          stored_sram <= push_sram;
          stored_row <= push_row;
          stored_mask <= push_mask;
        end else begin
          stored_sram <= entry_sram[entry + 1];
          stored_row <= entry_row[entry + 1];
          stored_mask <= entry_mask[entry + 1];
        end
      end
    end

    assign entry_sram[entry] = stored_sram;
    assign entry_row[entry] = stored_row;
    assign entry_mask[entry] = stored_mask;
    assign entry_valid[entry] = (count > 3'(entry));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 3'(push) - 3'(pop);
  end

  // READ, THEN WRITE
  // A grant places the access in the next cycle. The corrected row is formed
  // in the cycle the old one is on the bus, and the write may be granted in
  // that same cycle.
  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUED,
    READING,
    WAITING,
    WRITE_ISSUED
  } engine_state_t;

  engine_state_t state;
  logic [127:0]  new_row;
  logic          new_clk;

  assign read_request = (state == IDLE) && (count != '0);
  assign read_sram = entry_sram[0];
  assign read_row = entry_row[0];

  assign write_request = (state == READING) || (state == WAITING);
  assign write_sram = entry_sram[0];
  assign write_row = entry_row[0];

  assign write_mask = entry_mask[0];
  assign write_data = new_row;

  assign holding = (state != IDLE);
  assign holding_sram = entry_sram[0];

  assign pop = writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      writing <= 1'b0;
    end else begin
      writing <= write_request && write_grant;
      case (state)
        IDLE:         if (read_request && read_grant) state <= READ_ISSUED;
        READ_ISSUED:  state <= READING;
        READING:
          if (write_grant)
            state <= WRITE_ISSUED;
          else
            state <= WAITING;
        WAITING:      if (write_grant) state <= WRITE_ISSUED;
        WRITE_ISSUED: state <= IDLE;
        default:      state <= IDLE;
      endcase
    end
  end

  fec_clock_gate u_new_gate (
    .clk       (clk),
    .enable    (state == READING),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_row <= read_data ^ entry_mask[0];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      no_overflow: assert (!(push && count == 3'(DEPTH) && !pop));
  end

endmodule
