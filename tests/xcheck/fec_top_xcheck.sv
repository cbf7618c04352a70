`timescale 1ns/1ps

module fec_top_xcheck;

  localparam int FRAME_WORDS = 3264;
  localparam int SLOT_CYCLES = 1088;
  localparam int RESET_CYCLES = 8;
  localparam int LATENCY_BOUND = 16320;        // first input word to last output word
  localparam string CASE_FILE = "tests/cases/uncorrectable.in.hex";
  localparam int CASE_FRAMES = 3;
  localparam int CASE_FRAME = 1;               // three outer codewords fail in O3

  localparam logic [7:0] VERSION = 8'h00;
  localparam logic [7:0] IRQ_STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] CORR_ONES = 8'h10;
  localparam logic [7:0] CORR_ZEROS = 8'h14;
  localparam logic [7:0] UNCORR_CW = 8'h18;

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, so its rising edges fall on those of clk.
  real period_ns = 0.9298;
  real drive_delay = 0.2325;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  // Every input but the clocks, the resets and scan_en starts unknown. A valid
  // is unknown only while its port is in reset, and a payload whenever its
  // valid is low.
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [39:0] rx_data = 'x;
  logic rx_valid = 1'bx;
  logic rx_sof = 1'bx;
  logic [39:0] tx_data;
  logic tx_valid;
  logic tx_sof;
  logic s_axi_awvalid = 1'bx;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'bx;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'bx;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'bx;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'bx;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [5:0] scan_in = 'x;
  logic [5:0] scan_out;

  fec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sof        (tx_sof),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS
  int errors = 0;
  bit checking = 1'b0;
  int watchdog_limit = 7000;

  task automatic report(input string message);
    errors++;
    $display("XCHECK ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // An unknown ready or valid can stall an access for good
  always @(posedge clk) begin
    if (cycle == watchdog_limit) begin
      $display("XCHECK FAIL: watchdog after %0d cycles, %0d errors", cycle, errors);
      $finish;
    end
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled in the middle of the clk cycle. The tx port must be
  // known from the second cycle of the line reset and the AXI port from its
  // first, so checking starts during reset.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(tx_valid))
        report("tx_valid unknown");
      if ($isunknown(tx_sof))
        report("tx_sof unknown");
      if ($isunknown(tx_data))
        report($sformatf("tx_data unknown (%h) with tx_valid %b", tx_data, tx_valid));
      if ($isunknown(s_axi_awready))
        report("s_axi_awready unknown");
      if ($isunknown(s_axi_wready))
        report("s_axi_wready unknown");
      if ($isunknown(s_axi_bvalid))
        report("s_axi_bvalid unknown");
      if ($isunknown(s_axi_bresp))
        report("s_axi_bresp unknown");
      if ($isunknown(s_axi_arready))
        report("s_axi_arready unknown");
      if ($isunknown(s_axi_rvalid))
        report("s_axi_rvalid unknown");
      if ($isunknown(s_axi_rresp))
        report("s_axi_rresp unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
        report($sformatf("s_axi_rdata unknown (%h) with s_axi_rvalid", s_axi_rdata));
      if ($isunknown(irq))
        report("irq unknown");
    end
  end

  // TRANSMIT COUNT
  int tx_words = 0;
  int tx_starts = 0;
  int irq_cycles = 0;

  always @(posedge clk) begin
    if (checking && tx_valid === 1'b1)
      tx_words <= tx_words + 1;
    if (checking && tx_valid === 1'b1 && tx_sof === 1'b1)
      tx_starts <= tx_starts + 1;
    if (checking && irq === 1'b1)
      irq_cycles <= irq_cycles + 1;
  end

  // AXI ACCESSES
  // Ready and valid are sampled at the edge itself, before the design's own
  // registers change.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    do @(posedge axi_clk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    #(drive_delay);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #(drive_delay);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  // STIMULUS
  logic [39:0] words [0:CASE_FRAMES*FRAME_WORDS-1];
  logic [31:0] value;
  logic [31:0] corrections;
  bit frame_out;
  int sof_cycle;

  initial begin
    frame_out = $test$plusargs("frame_out");
    if (frame_out)
      watchdog_limit = LATENCY_BOUND + 2 * FRAME_WORDS;
    $readmemh(CASE_FILE, words);

    // Both resets together, from time zero
    repeat (2)
      @(posedge clk);
    #(drive_delay);
    checking = 1'b1;
    repeat (RESET_CYCLES - 3)
      @(posedge clk);
    @(posedge axi_clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rx_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // Registers, with a counter read inside the line reset
    axi_read(CORR_ONES, value);
    axi_read(VERSION, value);
    axi_write(IRQ_ENABLE, 32'd1);

    // One frame with uncorrectable outer codewords
    while (cycle < RESET_CYCLES + 24)
      @(posedge clk);
    sof_cycle = cycle + 1;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      @(posedge clk);
      #(drive_delay);
      rx_valid = 1'b1;
      rx_sof = (i == 0);
      rx_data = words[CASE_FRAME * FRAME_WORDS + i];
    end
    @(posedge clk);
    #(drive_delay);
    rx_valid = 1'b0;
    rx_sof = 1'bx;
    rx_data = 'x;

    // Two slots after the last word, which covers the first inner pass, or
    // with +frame_out until the decoded frame has left, three times as long
    if (frame_out) begin
      while (tx_words < FRAME_WORDS && cycle < sof_cycle + LATENCY_BOUND + 100)
        @(posedge clk);
      repeat (20)
        @(posedge clk);
    end else begin
      while (cycle < sof_cycle + FRAME_WORDS + 2 * SLOT_CYCLES)
        @(posedge clk);
    end

    axi_read(IRQ_STATUS, value);
    axi_write(IRQ_STATUS, 32'd1);
    axi_read(CORR_ONES, corrections);
    axi_read(CORR_ZEROS, value);
    corrections = corrections + value;
    axi_read(UNCORR_CW, value);
    repeat (8)
      @(posedge clk);

    if (frame_out && (tx_words != FRAME_WORDS || tx_starts != 1))
      report($sformatf("%0d words and %0d frame starts left, not %0d and 1", tx_words, tx_starts, FRAME_WORDS));
    if (frame_out && irq_cycles == 0)
      report("irq never rose for the failed frame");

    if (errors == 0)
      $display("XCHECK PASS: %0d cycles checked, %0d corrections counted, %0d words out, irq high for %0d cycles",
               cycle - 2, corrections, tx_words, irq_cycles);
    else
      $display("XCHECK FAIL: %0d errors in %0d cycles", errors, cycle - 2);
    $finish;
  end

endmodule
