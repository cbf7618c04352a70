// The five frame SRAMs of a slice and the access arbitration in front of them.
module fec_slice_router (
  input  logic         clk,
  input  logic         rst_n,

  // Input writes reach the SRAM in the cycle they arrive
  input  logic         wr_en,
  input  logic [2:0]   wr_sram,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  // Reads for the next cycle
  input  logic         rd_issue,
  input  logic [2:0]   rd_sram,
  input  logic [7:0]   rd_row,
  output logic [127:0] rd_bus,

  input  logic         xb_issue,
  input  logic [2:0]   xb_sram,
  input  logic [7:0]   xb_row,
  output logic [127:0] xb_bus,

  input  logic         syndrome_issue,
  input  logic [2:0]   syndrome_sram,
  input  logic [7:0]   syndrome_row,
  output logic [127:0] engine_bus,

  // Read-modify-write engines, whose grants place the access in the next cycle
  input  logic         inner_read_request,
  input  logic [2:0]   inner_read_sram,
  input  logic [7:0]   inner_read_row,
  output logic         inner_read_grant,
  input  logic         inner_write_request,
  input  logic [2:0]   inner_write_sram,
  input  logic [7:0]   inner_write_row,
  output logic         inner_write_grant,
  input  logic [127:0] inner_write_data,
  input  logic         inner_holding,
  input  logic [2:0]   inner_holding_sram,

  input  logic         flip_read_request,
  input  logic [2:0]   flip_read_sram,
  input  logic [7:0]   flip_read_row,
  output logic         flip_read_grant,
  input  logic         flip_write_request,
  input  logic [2:0]   flip_write_sram,
  input  logic [7:0]   flip_write_row,
  output logic         flip_write_grant,
  input  logic [127:0] flip_write_data,
  input  logic         flip_holding,
  input  logic [2:0]   flip_holding_sram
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

  localparam int SRAMS = 5;

  function automatic logic [SRAMS-1:0] select(input logic enable, input logic [2:0] number);
    logic [SRAMS-1:0] hit;

    for (int m = 0; m < SRAMS; m++)
      hit[m] = enable && (number == 3'(m));
    return hit;
  endfunction

  // GRANTS FOR THE NEXT CYCLE
  // The inner engine goes first. An engine starts a row only on an SRAM where
  // the other engine holds no row between its read and its write, so no
  // foreign write falls inside a read-modify-write. The two engines never
  // write in the same cycle, which lets them share the flip counters. Input
  // writes are not known a cycle ahead, but their SRAM never holds a pass.
  logic [SRAMS-1:0] rd_next;
  logic [SRAMS-1:0] xb_next;
  logic [SRAMS-1:0] syndrome_next;
  logic [SRAMS-1:0] fixed_next;
  logic [SRAMS-1:0] inner_held;
  logic [SRAMS-1:0] flip_held;
  logic [SRAMS-1:0] inner_read_next;
  logic [SRAMS-1:0] inner_write_next;
  logic [SRAMS-1:0] flip_read_next;
  logic [SRAMS-1:0] flip_write_next;

  assign rd_next = select(rd_issue, rd_sram);
  assign xb_next = select(xb_issue, xb_sram);
  assign syndrome_next = select(syndrome_issue, syndrome_sram);
  assign fixed_next = rd_next | xb_next | syndrome_next;
  assign inner_held = select(inner_holding, inner_holding_sram);
  assign flip_held = select(flip_holding, flip_holding_sram);

  assign inner_write_grant = inner_write_request &&
                             !fixed_next[inner_write_sram] &&
                             !flip_held[inner_write_sram];
  assign inner_write_next = select(inner_write_grant, inner_write_sram);

  assign inner_read_grant = inner_read_request &&
                            !syndrome_issue &&
                            !fixed_next[inner_read_sram] &&
                            !inner_write_next[inner_read_sram] &&
                            !flip_held[inner_read_sram];
  assign inner_read_next = select(inner_read_grant, inner_read_sram);

  assign flip_write_grant = flip_write_request &&
                            !inner_write_grant &&
                            !fixed_next[flip_write_sram] &&
                            !inner_read_next[flip_write_sram];
  assign flip_write_next = select(flip_write_grant, flip_write_sram);

  assign flip_read_grant = flip_read_request &&
                           !xb_issue &&
                           !fixed_next[flip_read_sram] &&
                           !inner_held[flip_read_sram] &&
                           !inner_write_next[flip_read_sram] &&
                           !inner_read_next[flip_read_sram];
  assign flip_read_next = select(flip_read_grant, flip_read_sram);

  // ACCESS REGISTERS
  logic [SRAMS-1:0]      access_enable;
  logic [SRAMS-1:0]      access_write;
  logic [SRAMS-1:0]      access_inner;
  logic [SRAMS-1:0]      access_flip;
  logic [SRAMS-1:0]      access_input;
  logic [SRAMS-1:0][7:0] access_row;
  logic [SRAMS-1:0]      rd_reading;
  logic [SRAMS-1:0]      xb_reading;
  logic [SRAMS-1:0]      engine_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_write <= '0;
    end else begin
      access_enable <= fixed_next | inner_read_next | inner_write_next | flip_read_next | flip_write_next;
      access_write <= inner_write_next | flip_write_next;
    end
  end

  always_ff @(posedge clk) begin
    access_inner <= inner_write_next;
    access_flip <= flip_write_next;
    access_input <= ~(inner_write_next | flip_write_next);
    rd_reading <= rd_next;
    xb_reading <= xb_next | flip_read_next;
    engine_reading <= syndrome_next | inner_read_next;
    for (int m = 0; m < SRAMS; m++)
      access_row[m] <= ({8{rd_next[m]}} & rd_row) |
                       ({8{xb_next[m]}} & xb_row) |
                       ({8{syndrome_next[m]}} & syndrome_row) |
                       ({8{inner_read_next[m]}} & inner_read_row) |
                       ({8{inner_write_next[m]}} & inner_write_row) |
                       ({8{flip_read_next[m]}} & flip_read_row) |
                       ({8{flip_write_next[m]}} & flip_write_row);
  end

  // SRAM PORTS
  logic [SRAMS-1:0]        wr_hit;
  logic [SRAMS-1:0]        sram_enable;
  logic [SRAMS-1:0]        sram_write;
  logic [SRAMS-1:0][7:0]   sram_address;
  logic [SRAMS-1:0][127:0] sram_wdata;
  logic [SRAMS-1:0][127:0] sram_rdata;

  assign wr_hit = select(wr_en, wr_sram);

  // Address and data selects come from the access registers alone. An SRAM
  // without a registered access takes the input write's row and data, which
  // it ignores unless that write is for it.
  always_comb begin
    for (int m = 0; m < SRAMS; m++) begin
      sram_enable[m] = wr_hit[m] | access_enable[m];
      sram_write[m] = wr_hit[m] | access_write[m];
      sram_address[m] = access_enable[m] ? access_row[m] : wr_row;
      sram_wdata[m] = ({128{access_inner[m]}} & inner_write_data) |
                      ({128{access_flip[m]}} & flip_write_data) |
                      ({128{access_input[m]}} & wr_data);
    end
  end

  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    fec_sram u_sram (
      .clk   (clk),
      .ce    (sram_enable[m]),
      .we    (sram_write[m]),
      .addr  (sram_address[m]),
      .wdata (sram_wdata[m]),
      .rdata (sram_rdata[m])
    );
  end

  // READ BUSES
  logic [SRAMS-1:0] rd_source;
  logic [SRAMS-1:0] xb_source;
  logic [SRAMS-1:0] engine_source;

  always_ff @(posedge clk) begin
    rd_source <= rd_reading;
    xb_source <= xb_reading;
    engine_source <= engine_reading;
  end

  always_comb begin
    rd_bus = '0;
    xb_bus = '0;
    engine_bus = '0;
    for (int m = 0; m < SRAMS; m++) begin
      rd_bus = rd_bus | ({128{rd_source[m]}} & sram_rdata[m]);
      xb_bus = xb_bus | ({128{xb_source[m]}} & sram_rdata[m]);
      engine_bus = engine_bus | ({128{engine_source[m]}} & sram_rdata[m]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int m = 0; m < SRAMS; m++) begin
        assert (32'(rd_next[m]) + 32'(xb_next[m]) + 32'(syndrome_next[m]) <= 1);
        assert (!(wr_hit[m] && access_enable[m]));
        assert (!(wr_hit[m] && (inner_held[m] || flip_held[m])));
      end
      sram_numbers_valid: assert (!(wr_en && wr_sram >= 3'(SRAMS)) && !(rd_issue && rd_sram >= 3'(SRAMS)) &&
                                  !(xb_issue && xb_sram >= 3'(SRAMS)) &&
                                  !(syndrome_issue && syndrome_sram >= 3'(SRAMS)));
    end
  end

endmodule
