`timescale 1ns/1ps

module fec_top_tb;

  // FRAME AND SCHEDULE
  localparam int FRAME_WORDS = 3264;
  localparam int SLOT_CYCLES = 1088;
  localparam int RESET_CYCLES = 16;
  localparam int TX_BOUND = 13056;             // last input word to last output word
  localparam int LATENCY_BOUND = 16320;        // first input word to last output word
  localparam int CASE_FRAMES = 8;
  localparam int LIBRARY_FRAMES = 12;

  // REGISTERS
  localparam logic [7:0] VERSION = 8'h00;
  localparam logic [7:0] IRQ_STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] CORR_ONES = 8'h10;
  localparam logic [7:0] CORR_ZEROS = 8'h14;
  localparam logic [7:0] UNCORR_CW = 8'h18;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  real period_ns = 0.9298;
  real drive_delay = 0.2;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  // axi_clk toggles on every rising edge of clk, so its rising edges fall on those of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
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
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [39:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic [39:0] tx_data;
  logic tx_valid;
  logic tx_sof;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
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
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // RESULTS
  string test_name = "workload";
  int errors = 0;
  longint watchdog_limit = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    fail(message);
    $display("BENCH FAIL %s: run stopped", test_name);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_limit) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // VECTORS
  // Entries that a file does not fill keep bit 40 (bit 32 for counts) set, which gives its length.
  logic [40:0] file_words [(CASE_FRAMES + 1) * FRAME_WORDS];
  logic [32:0] file_counts [(CASE_FRAMES + 1) * 4];
  logic [39:0] frame_in [LIBRARY_FRAMES * FRAME_WORDS];
  logic [39:0] frame_out [LIBRARY_FRAMES * FRAME_WORDS];
  logic [31:0] frame_counts [LIBRARY_FRAMES * 4];   // ones, zeros, uncorrectable, failure flag
  string frame_name [LIBRARY_FRAMES];
  int library_size = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int read_words(string path);
    int length;
    if (!file_exists(path))
      return -1;
    foreach (file_words[i])
      file_words[i] = {1'b1, 40'd0};
    $readmemh(path, file_words);
    length = 0;
    while (length < $size(file_words) && !file_words[length][40])
      length++;
    return length;
  endfunction

  function automatic int read_counts(string path);
    int length;
    if (!file_exists(path))
      return -1;
    foreach (file_counts[i])
      file_counts[i] = {1'b1, 32'd0};
    $readmemh(path, file_counts);
    length = 0;
    while (length < $size(file_counts) && !file_counts[length][32])
      length++;
    return length;
  endfunction

  // Index of a case already in the library, else loads it.
  function automatic int find_case(string name, int least, output int frames);
    int first;
    first = -1;
    frames = 0;
    for (int f = 0; f < library_size; f++) begin
      if (frame_name[f] == $sformatf("%s[0]", name))
        first = f;
      if (first >= 0 && frame_name[f] == $sformatf("%s[%0d]", name, f - first))
        frames = f - first + 1;
    end
    if (first >= 0)
      return first;
    return load_case(name, least, frames);
  endfunction

  // Appends a case to the library and returns the index of its first frame, or -1.
  function automatic int load_case(string name, int least, output int frames);
    string stem;
    int first;
    int length;
    stem = {"tests/cases/", name};
    first = library_size;
    frames = 0;

    length = read_words({stem, ".in.hex"});
    if (length < 0)
      return -1;
    frames = length / FRAME_WORDS;
    if (length % FRAME_WORDS != 0 || frames < least || frames > CASE_FRAMES
        || first + frames > LIBRARY_FRAMES) begin
      fail($sformatf("%s.in.hex holds %0d words, not %0d to %0d whole frames",
                     stem, length, least, CASE_FRAMES));
      return -1;
    end
    for (int i = 0; i < length; i++)
      frame_in[first * FRAME_WORDS + i] = file_words[i][39:0];

    length = read_words({stem, ".out.hex"});
    if (length != frames * FRAME_WORDS) begin
      fail($sformatf("%s.out.hex holds %0d words, not %0d", stem, length, frames * FRAME_WORDS));
      return -1;
    end
    for (int i = 0; i < length; i++)
      frame_out[first * FRAME_WORDS + i] = file_words[i][39:0];

    length = read_counts({stem, ".counts.hex"});
    if (length != frames * 4) begin
      fail($sformatf("%s.counts.hex holds %0d words, not %0d", stem, length, frames * 4));
      return -1;
    end
    for (int i = 0; i < length; i++)
      frame_counts[first * 4 + i] = file_counts[i][31:0];

    for (int f = 0; f < frames; f++)
      frame_name[first + f] = $sformatf("%s[%0d]", name, f);
    library_size += frames;
    return first;
  endfunction

  // LINE MONITOR
  typedef struct {
    int frame;
    longint first_in;
    longint last_in;
    bit back_to_back;
  } frame_record_t;

  frame_record_t expected_frames[$];
  frame_record_t tx_record;
  logic rst_n_before = 1'b1;
  bit line_judging = 1'b0;
  int release_count = -1;          // cycles since rst_n was first high, -1 in reset
  bit line_active = 1'b0;
  bit counters_live = 1'b0;        // a counter read taken in this cycle is answered with OKAY
  int epoch = 0;                   // line resets so far

  int rx_tag_frame = -1;           // library frame and word now on rx_data
  int rx_tag_word = 0;
  int rx_frame = -1;               // frame being received, -1 between frames
  int rx_words = 0;
  longint rx_first = 0;
  longint last_complete_in = -10;
  int sof_phase_seen = -1;

  bit tx_busy = 1'b0;
  int tx_word = 0;
  int tx_mismatches = 0;
  int frames_out = 0;
  longint last_tx_start = -1;
  longint first_tx_start = -1;
  int tx_starts = 0;
  longint latency_max = 0;

  longint totals [3] = '{0, 0, 0}; // ones, zeros, uncorrectable in this epoch
  longint read_sums [3] = '{0, 0, 0};
  bit status_may_set = 1'b0;

  function automatic string frame_label(int frame);
    return frame >= 0 ? frame_name[frame] : "unknown";
  endfunction

  function automatic void discard_frames();
    expected_frames.delete();
    tx_busy = 1'b0;
    last_complete_in = -10;
    last_tx_start = -1;
    for (int k = 0; k < 3; k++) begin
      totals[k] = 0;
      read_sums[k] = 0;
    end
    epoch++;
  endfunction

  function automatic void complete_frame();
    frame_record_t record;
    record.frame = rx_frame;
    record.first_in = rx_first;
    record.last_in = cycle;
    record.back_to_back = rx_first == last_complete_in + 1 && cycle - rx_first == FRAME_WORDS - 1;
    last_complete_in = cycle;
    expected_frames.push_back(record);
    for (int k = 0; k < 3; k++)
      totals[k] += frame_counts[rx_frame * 4 + k];
    if (frame_counts[rx_frame * 4 + 3] != 0)
      status_may_set = 1'b1;
    rx_frame = -1;
  endfunction

  function automatic void receive();
    // The counters enter the line reset at the edge that first samples rst_n low, so a read taken at
    // that edge is still answered. The rx port ignores the word of that cycle.
    counters_live = release_count >= RESET_CYCLES - 1;
    if (!rst_n) begin
      release_count = -1;
      rx_frame = -1;
    end else if (release_count < 1_000_000_000) begin
      release_count++;
    end
    line_active = rst_n && release_count >= RESET_CYCLES;
    if (!line_active || !rx_valid)
      return;

    if (rx_sof) begin
      if (rx_tag_frame < 0 || rx_tag_word != 0)
        fail("bench: a frame start that no vector describes");
      rx_frame = rx_tag_frame;
      rx_words = 0;
      rx_first = cycle;
      sof_phase_seen = (release_count - RESET_CYCLES) % SLOT_CYCLES;
    end else if (rx_frame < 0) begin
      return;
    end else if (rx_tag_frame != rx_frame || rx_tag_word != rx_words) begin
      fail("bench: frame words out of order");
      rx_frame = -1;
      return;
    end
    rx_words++;
    if (rx_words == FRAME_WORDS)
      complete_frame();
  endfunction

  function automatic void start_tx_frame();
    if (expected_frames.size() == 0) begin
      fail("a frame was sent that was never complete at the input");
      tx_record.frame = -1;
    end else begin
      tx_record = expected_frames.pop_front();
    end
    if (tx_record.frame >= 0 && tx_record.back_to_back && last_tx_start >= 0
        && cycle - last_tx_start != FRAME_WORDS)
      fail($sformatf("frame %s arrived back to back but left %0d cycles after the one before",
                     frame_label(tx_record.frame), cycle - last_tx_start));
    tx_busy = 1'b1;
    tx_word = 0;
    tx_mismatches = 0;
    last_tx_start = cycle;
    if (first_tx_start < 0)
      first_tx_start = cycle;
    tx_starts++;
  endfunction

  function automatic void finish_tx_frame();
    tx_busy = 1'b0;
    frames_out++;
    if (tx_record.frame < 0)
      return;
    if (tx_mismatches > 0)
      fail($sformatf("frame %s: %0d words differ", frame_label(tx_record.frame), tx_mismatches));
    if (cycle - tx_record.last_in > TX_BOUND)
      fail($sformatf("frame %s: last word left %0d cycles after the last input word",
                     frame_label(tx_record.frame), cycle - tx_record.last_in));
    // The bound from the first word holds for a frame that arrived without gaps.
    if (tx_record.last_in - tx_record.first_in == FRAME_WORDS - 1 && cycle - tx_record.first_in > LATENCY_BOUND)
      fail($sformatf("frame %s: last word left %0d cycles after the first input word",
                     frame_label(tx_record.frame), cycle - tx_record.first_in));
    if (cycle - tx_record.first_in > latency_max)
      latency_max = cycle - tx_record.first_in;
  endfunction

  function automatic void check_tx();
    logic [39:0] expected;
    if (!tx_valid) begin
      if (tx_sof)
        fail("tx_sof without tx_valid");
      if (tx_data != '0)
        fail($sformatf("tx_data is %h without tx_valid", tx_data));
      if (tx_busy) begin
        fail($sformatf("frame %s stopped after %0d words", frame_label(tx_record.frame), tx_word));
        tx_busy = 1'b0;
      end
      return;
    end

    if (tx_sof) begin
      if (tx_busy)
        fail($sformatf("tx_sof at word %0d of frame %s", tx_word, frame_label(tx_record.frame)));
      start_tx_frame();
    end else if (!tx_busy) begin
      fail("tx_valid outside a frame");
      return;
    end

    if (tx_record.frame >= 0) begin
      expected = frame_out[tx_record.frame * FRAME_WORDS + tx_word];
      if (tx_data !== expected) begin
        tx_mismatches++;
        if (tx_mismatches <= 3)
          fail($sformatf("frame %s word %0d: expected %h, got %h (received %h)",
                         frame_label(tx_record.frame), tx_word, expected, tx_data,
                         frame_in[tx_record.frame * FRAME_WORDS + tx_word]));
      end
    end
    tx_word++;
    if (tx_word == FRAME_WORDS)
      finish_tx_frame();
  endfunction

  function automatic void check_overdue();
    longint due;
    int frame;
    if (tx_busy && tx_record.frame >= 0) begin
      due = tx_record.last_in + TX_BOUND;
      frame = tx_record.frame;
    end else if (!tx_busy && expected_frames.size() > 0) begin
      due = expected_frames[0].last_in + TX_BOUND;
      frame = expected_frames[0].frame;
    end else begin
      return;
    end
    if (cycle > due)
      abort($sformatf("frame %s has not left %0d cycles after its last input word",
                      frame_label(frame), TX_BOUND));
  endfunction

  // tx clears one cycle after the first edge that samples rst_n low, so the
  // cycle right after that edge is not judged.
  logic rst_n_earlier = 1'b1;

  function automatic void watch_line();
    bit reset_edge;
    bit reset_taken;
    reset_edge = !rst_n_before;
    reset_taken = !rst_n_earlier;
    rst_n_earlier = rst_n_before;
    rst_n_before = rst_n;
    if (reset_edge || reset_taken) begin
      line_judging = 1'b1;
      if (reset_edge)
        discard_frames();
      if (reset_taken && (tx_valid || tx_sof || tx_data != '0))
        fail("tx outputs not 0 in the line reset");
    end else if (line_judging) begin
      check_tx();
    end
    receive();
    if (line_judging)
      check_overdue();
  endfunction

  // AXI MONITOR
  typedef struct {
    logic [7:0] address;
    bit line_active;
    bit enable;
    int epoch;
  } read_record_t;

  read_record_t reads_waiting[$];
  logic axi_rst_n_before = 1'b1;
  bit axi_judging = 1'b0;
  bit axi_previous = 1'b0;         // the previous cycle was judged
  bit enable_model = 1'b0;
  bit judge_axi_release = 1'b0;    // set by the resets run, which owns this rule
  logic [2:0] enable_history = '0;
  longint reads_done = 0;

  logic previous_rvalid;
  logic previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_read_accepted;
  logic previous_write_accepted;
  logic previous_write_waiting;

  function automatic int counter_index(logic [7:0] address);
    case (address)
      CORR_ONES: return 0;
      CORR_ZEROS: return 1;
      UNCORR_CW: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic void check_read_response();
    read_record_t record;
    int counter;
    if (reads_waiting.size() == 0) begin
      fail("read response without a request");
      return;
    end
    record = reads_waiting.pop_front();
    reads_done++;
    counter = counter_index(record.address);
    if (counter >= 0) begin
      if (!record.line_active) begin
        if (s_axi_rresp != SLVERR || s_axi_rdata != '0)
          fail($sformatf("counter %h read in the line reset gave %h with rresp %0d, not 0 with SLVERR",
                         record.address, s_axi_rdata, s_axi_rresp));
      end else begin
        if (s_axi_rresp != OKAY)
          fail($sformatf("counter %h read gave rresp %0d", record.address, s_axi_rresp));
        if (record.epoch == epoch)
          read_sums[counter] += s_axi_rdata;
      end
      return;
    end

    if (s_axi_rresp != OKAY)
      fail($sformatf("read of %h gave rresp %0d", record.address, s_axi_rresp));
    case (record.address)
      VERSION: begin
        if (s_axi_rdata != VERSION_VALUE)
          fail($sformatf("VERSION reads %h", s_axi_rdata));
      end
      IRQ_STATUS: begin
        if (s_axi_rdata[31:1] != '0 || (!status_may_set && s_axi_rdata[0]))
          fail($sformatf("IRQ_STATUS reads %h", s_axi_rdata));
      end
      IRQ_ENABLE: begin
        if (s_axi_rdata != {31'd0, record.enable})
          fail($sformatf("IRQ_ENABLE reads %h, not %0d", s_axi_rdata, record.enable));
      end
      default: begin
        if (s_axi_rdata != '0)
          fail($sformatf("unmapped address %h reads %h", record.address, s_axi_rdata));
      end
    endcase
  endfunction

  function automatic void check_axi_channels();
    if (s_axi_awready != s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid))
      fail("awready high without both valids or with a write response waiting");
    if (s_axi_arready != !s_axi_rvalid)
      fail($sformatf("arready is %b while rvalid is %b", s_axi_arready, s_axi_rvalid));
    if (!axi_previous)
      return;

    if (previous_rvalid && !previous_rready) begin
      if (!s_axi_rvalid || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp)
        fail("read response dropped or changed before rready");
    end else if (previous_read_accepted) begin
      if (!s_axi_rvalid)
        fail("no read response in the cycle after the address");
    end else if (s_axi_rvalid) begin
      fail("rvalid without a new read address");
    end

    if (previous_bvalid && !previous_bready) begin
      if (!s_axi_bvalid || s_axi_bresp != previous_bresp)
        fail("write response dropped or changed before bready");
    end else if (previous_write_accepted) begin
      if (!s_axi_bvalid)
        fail("no write response in the cycle after the write");
    end else if (s_axi_bvalid) begin
      fail("bvalid without a new write");
    end

    if (previous_write_waiting && !s_axi_awready)
      fail("write not accepted within a cycle of both valids");
  endfunction

  function automatic void watch_axi();
    bit reset_edge;
    bit read_accepted;
    bit write_accepted;
    read_record_t record;
    reset_edge = !axi_rst_n_before;
    axi_rst_n_before = axi_rst_n;

    if (reset_edge) begin
      axi_judging = 1'b1;
      enable_model = 1'b0;
      reads_waiting.delete();
      if (s_axi_rvalid || s_axi_bvalid || irq)
        fail("rvalid, bvalid or irq high in the AXI reset");
      if (!axi_rst_n && (s_axi_arready || s_axi_awready || s_axi_wready))
        fail("a ready output high in the AXI reset");
      if (axi_rst_n && (s_axi_arready || s_axi_awready || s_axi_wready) && judge_axi_release)
        fail("a ready output high in the cycle that releases the AXI reset");
    end
    enable_history = {enable_history[1:0], enable_model};
    if (!axi_judging)
      return;
    if (!axi_rst_n) begin
      axi_previous = 1'b0;
      return;
    end

    // irq is IRQ_STATUS and IRQ_ENABLE registered, so it may lag the enable by a cycle.
    if (irq && enable_history == '0)
      fail("irq high while IRQ_ENABLE is 0");
    if (irq && !status_may_set)
      fail("irq high although no failing frame was decoded");

    if (!reset_edge)
      check_axi_channels();

    read_accepted = s_axi_arvalid && s_axi_arready;
    write_accepted = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    if (s_axi_rvalid && s_axi_rready)
      check_read_response();
    if (read_accepted) begin
      record.address = s_axi_araddr;
      record.line_active = counters_live;
      record.enable = enable_model;
      record.epoch = epoch;
      reads_waiting.push_back(record);
    end
    if (write_accepted && s_axi_awaddr == IRQ_ENABLE && s_axi_wstrb[0])
      enable_model = s_axi_wdata[0];
    if (s_axi_bvalid && s_axi_bready && s_axi_bresp != OKAY)
      fail($sformatf("write response %0d", s_axi_bresp));

    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_read_accepted = read_accepted;
    previous_write_accepted = write_accepted;
    previous_write_waiting = s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
    axi_previous = 1'b1;
  endfunction

  // Everything is judged at the falling edge of clk, where the bench's inputs have settled since a
  // quarter period after the rising edge. The AXI side is judged at the falling edge before each
  // rising edge of axi_clk.
  always @(negedge clk) begin
    watch_line();
    if (!axi_clk)
      watch_axi();
  end

  // LINE DRIVER
  bit idle_junk = 1'b1;

  task automatic line_step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      line_step();
  endtask

  task automatic drive_idle();
    rx_valid = 1'b0;
    rx_tag_frame = -1;
    if (idle_junk) begin
      rx_sof = 1'($urandom);
      rx_data = {8'($urandom), 32'($urandom)};
    end else begin
      rx_sof = 1'b0;
      rx_data = '0;
    end
  endtask

  task automatic rx_idle_until(longint target);
    while (cycle < target) begin
      drive_idle();
      line_step();
    end
  endtask

  task automatic rx_idle(int count);
    repeat (count) begin
      drive_idle();
      line_step();
    end
  endtask

  // Drives words first to first + count - 1 of a library frame, one per cycle unless gaps are asked for.
  task automatic send_words(int frame, int first, int count, bit with_sof, int gap_percent);
    for (int w = first; w < first + count; w++) begin
      if (gap_percent > 0 && $urandom_range(0, 499) == 0)
        rx_idle($urandom_range(20, 80));
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        drive_idle();
        line_step();
      end
      rx_valid = 1'b1;
      rx_sof = with_sof && w == first;
      rx_data = frame_in[frame * FRAME_WORDS + w];
      rx_tag_frame = frame;
      rx_tag_word = w;
      line_step();
    end
    drive_idle();
  endtask

  task automatic send_frame(int frame);
    send_words(frame, 0, FRAME_WORDS, 1'b1, 0);
  endtask

  // Waits until every complete frame has left, then lets the counters settle.
  task automatic drain();
    while (expected_frames.size() != 0 || tx_busy) begin
      drive_idle();
      line_step();
    end
    rx_idle(64);
  endtask

  // Holds rst_n low and releases it in a cycle whose axi_clk level is release_level, which sets
  // whether cycle 16 after the release (same level) or cycle 15 falls before an axi_clk edge.
  longint line_release = 0;

  task automatic line_reset(int low_cycles, bit release_level);
    rst_n = 1'b0;
    repeat (low_cycles)
      line_step();
    while (axi_clk != release_level)
      line_step();
    rst_n = 1'b1;
    line_release = cycle;
  endtask

  // Level of axi_clk in a future cycle, seen from a drive point.
  function automatic bit axi_level(longint target);
    return axi_clk ^ 1'((target - cycle) & 1);
  endfunction

  // AXI MASTER
  // Inputs change a quarter period after a rising edge of axi_clk; ready and valid outputs are
  // looked at on the falling edge of clk just before the next one.
  int last_write_waits = 0;

  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_delay);
  endtask

  task automatic axi_look();
    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [7:0] address, input int hold, output logic [31:0] data,
                          output logic [1:0] resp, output longint accepted, output bit dropped);
    int waits;
    data = '0;
    resp = OKAY;
    accepted = -1;
    dropped = 1'b0;
    waits = 0;
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      axi_look();
      if (!axi_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_arready) begin
        accepted = cycle;
        break;
      end
      waits++;
      if (waits > 4) begin
        fail($sformatf("read of %h not accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    if (dropped)
      return;

    waits = 0;
    s_axi_rready = hold == 0;
    forever begin
      axi_look();
      if (!axi_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      waits++;
      if (waits > hold + 4) begin
        fail($sformatf("no response to the read of %h", address));
        dropped = 1'b1;
        break;
      end
      axi_step();
      s_axi_rready = waits >= hold;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int hold, output logic [1:0] resp, output longint accepted,
                           output bit dropped);
    int waits;
    resp = OKAY;
    accepted = -1;
    dropped = 1'b0;
    waits = 0;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      axi_look();
      if (!axi_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_awready && s_axi_wready) begin
        accepted = cycle;
        last_write_waits = waits;
        break;
      end
      waits++;
      if (waits > 4) begin
        fail($sformatf("write to %h not accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (dropped)
      return;

    waits = 0;
    s_axi_bready = hold == 0;
    forever begin
      axi_look();
      if (!axi_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      waits++;
      if (waits > hold + 4) begin
        fail($sformatf("no response to the write to %h", address));
        dropped = 1'b1;
        break;
      end
      axi_step();
      s_axi_bready = waits >= hold;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    bit dropped;
    axi_read(address, $urandom_range(0, 2), data, resp, accepted, dropped);
    if (dropped)
      fail($sformatf("read of %h dropped", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    longint accepted;
    bit dropped;
    axi_write(address, data, strobe, $urandom_range(0, 2), resp, accepted, dropped);
    if (dropped)
      fail($sformatf("write to %h dropped", address));
  endtask

  task automatic read_quick(input logic [7:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    bit dropped;
    axi_read(address, 0, data, resp, accepted, dropped);
    if (dropped)
      fail($sformatf("read of %h dropped", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value)
      fail($sformatf("register %h reads %h, not %h", address, data, value));
  endtask

  // Issues a read whose address is taken in cycle target, which must end at an axi_clk edge.
  task automatic read_at(input longint target, input logic [7:0] address, output logic [31:0] data,
                         output logic [1:0] resp);
    longint accepted;
    bit dropped;
    wait_cycle(target - 2);
    axi_read(address, 0, data, resp, accepted, dropped);
    if (dropped || accepted != target)
      fail($sformatf("read of %h meant for cycle %0d was taken in cycle %0d", address, target, accepted));
  endtask

  // Looks at irq three axi_clk cycles on, since it follows a register change within two.
  task automatic expect_irq(bit level);
    repeat (3)
      axi_look();
    if (irq != level)
      fail($sformatf("irq is %b, not %b", irq, level));
  endtask

  // COUNTER READER
  bit reader_on = 1'b0;
  bit reader_running = 1'b0;
  bit reader_dense = 1'b0;         // counters only, back to back

  task automatic counter_reader();
    logic [7:0] address;
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    bit dropped;
    int hold;
    while (reader_on) begin
      case (reader_dense ? $urandom_range(0, 7) : $urandom_range(0, 9))
        0, 1, 2: address = CORR_ONES;
        3, 4, 5: address = CORR_ZEROS;
        6, 7: address = UNCORR_CW;
        8: address = IRQ_STATUS;
        default: address = VERSION;
      endcase
      hold = !reader_dense && $urandom_range(0, 3) == 0 ? 1 : 0;
      axi_read(address, hold, data, resp, accepted, dropped);
      if (dropped)
        fail($sformatf("read of %h dropped", address));
      if (!reader_dense && $urandom_range(0, 1) == 0)
        repeat ($urandom_range(1, 3))
          axi_step();
    end
    reader_running = 1'b0;
  endtask

  task automatic start_reader();
    reader_on = 1'b1;
    reader_running = 1'b1;
    fork
      counter_reader();
    join_none
  endtask

  task automatic stop_reader();
    reader_on = 1'b0;
    wait (!reader_running);
    line_step();
  endtask

  // COMMON STEPS
  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8)
      line_step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    line_release = cycle;
    rx_idle(RESET_CYCLES + 4);
  endtask

  // Reads every counter once more and compares the sums of all reads with the vectors. A second
  // read of each must then give 0.
  task automatic check_counters();
    logic [31:0] data;
    string names [3];
    logic [7:0] addresses [3];
    names = '{"CORR_ONES", "CORR_ZEROS", "UNCORR_CW"};
    addresses = '{CORR_ONES, CORR_ZEROS, UNCORR_CW};
    for (int k = 0; k < 3; k++)
      reg_read(addresses[k], data);
    line_step();
    for (int k = 0; k < 3; k++) begin
      if (read_sums[k] != totals[k])
        fail($sformatf("%s: reads add up to %0d, the vectors to %0d", names[k], read_sums[k], totals[k]));
    end
    for (int k = 0; k < 3; k++)
      expect_read(addresses[k], 32'd0);
  endtask

  function automatic void check_phase(int expected);
    if (sof_phase_seen != expected)
      fail($sformatf("bench: frame started at slot phase %0d, not %0d", sof_phase_seen, expected));
  endfunction

  // TESTS
  task automatic run_workload();
    int first;
    int frames;
    first = load_case("workload", 2, frames);
    if (first < 0)
      return;
    watchdog_limit = frames * FRAME_WORDS + 20000;
    idle_junk = 1'b0;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    for (int f = 0; f < frames; f++)
      send_frame(first + f);
    drain();
    check_counters();
    expect_read(IRQ_STATUS, 32'd0);
  endtask

  // Frames of one case back to back, then those of a second case if one is named, with counter
  // reads all the while.
  task automatic run_case(string name, string more = "");
    int first;
    int frames;
    int more_frames;
    first = load_case(name, 1, frames);
    if (first < 0)
      return;
    more_frames = 0;
    if (more != "" && load_case(more, 1, more_frames) < 0)
      return;
    watchdog_limit = (frames + more_frames) * FRAME_WORDS + 20000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    start_reader();
    for (int f = 0; f < frames + more_frames; f++)
      send_frame(first + f);
    drain();
    stop_reader();
    check_counters();
    if (!status_may_set)
      expect_read(IRQ_STATUS, 32'd0);
  endtask

  // Back-to-back counter reads while frames that need all three iterations, and one that fails in
  // O3, are decoded.
  task automatic run_counters();
    int three_iter;
    int uncorrectable;
    int frames;
    three_iter = load_case("three_iter", 3, frames);
    uncorrectable = load_case("uncorrectable", 2, frames);
    if (three_iter < 0 || uncorrectable < 0)
      return;
    watchdog_limit = 3 * FRAME_WORDS + TX_BOUND + 8000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    reader_dense = 1'b1;
    start_reader();
    send_frame(three_iter);
    send_frame(uncorrectable + 1);
    send_frame(three_iter + 2);
    drain();
    stop_reader();
    check_counters();
    expect_read(IRQ_STATUS, 32'd1);
  endtask

  task automatic run_sof_phase();
    int first;
    int frames;
    first = load_case("three_iter", 2, frames);
    if (first < 0)
      return;
    watchdog_limit = 2 * (FRAME_WORDS + TX_BOUND) + 2 * SLOT_CYCLES + 6000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);

    line_reset(4, 1'b0);
    rx_idle_until(line_release + RESET_CYCLES);
    send_frame(first);
    check_phase(0);
    drain();
    check_counters();

    line_reset(4, 1'b1);
    rx_idle_until(line_release + RESET_CYCLES + SLOT_CYCLES - 1);
    send_frame(first + 1);
    check_phase(SLOT_CYCLES - 1);
    drain();
    check_counters();
  endtask

  // Frames one idle cycle apart, the first ending at slot phase 1,076, so that
  // the phase of each frame's last word steps one cycle at a time across a slot
  // boundary. A frame whose last row write misses the boundary and whose start
  // then waits a slot must still leave within both latency bounds.
  task automatic run_spacing();
    int first;
    int frames;
    first = load_case("workload", 8, frames);
    if (first < 0)
      return;
    watchdog_limit = 8 * (FRAME_WORDS + 1) + 3 * SLOT_CYCLES + TX_BOUND + 6000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    rx_idle_until(line_release + RESET_CYCLES + 1077);
    for (int k = 0; k < 8; k++) begin
      send_frame(first + k);
      rx_idle(1);
    end
    drain();
    check_counters();
    if (frames_out != 8)
      fail($sformatf("%0d frames left, not 8", frames_out));
  endtask

  task automatic run_short_frames();
    int clean;
    int workload;
    int frames;
    clean = load_case("clean", 2, frames);
    workload = load_case("workload", 8, frames);
    if (clean < 0 || workload < 0)
      return;
    watchdog_limit = 10 * FRAME_WORDS + TX_BOUND + 6000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    start_reader();

    send_frame(clean);
    send_words(workload, 0, 1000, 1'b1, 0);
    send_frame(workload + 1);
    send_words(workload + 2, 0, FRAME_WORDS - 1, 1'b1, 0);
    send_words(workload + 4, 0, 1, 1'b1, 0);
    send_frame(clean + 1);
    send_words(workload + 5, 100, 150, 1'b0, 0);
    send_frame(workload + 3);
    send_words(workload + 6, 0, FRAME_WORDS, 1'b0, 0);
    send_frame(workload + 7);

    drain();
    stop_reader();
    check_counters();
    if (frames_out != 5)
      fail($sformatf("%0d frames left, not 5", frames_out));
  endtask

  task automatic run_gaps();
    int first;
    int frames;
    first = load_case("workload", 8, frames);
    if (first < 0)
      return;
    watchdog_limit = 3 * FRAME_WORDS * 2 + TX_BOUND + 6000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    start_reader();
    send_words(first + 5, 0, FRAME_WORDS, 1'b1, 12);
    rx_idle($urandom_range(0, 40));
    send_words(first + 6, 0, FRAME_WORDS, 1'b1, 12);
    send_words(first + 7, 0, FRAME_WORDS, 1'b1, 12);
    drain();
    stop_reader();
    check_counters();
    if (frames_out != 3)
      fail($sformatf("%0d frames left, not 3", frames_out));
  endtask

  task automatic run_resets();
    int workload;
    int uncorrectable;
    int frames;
    int base;
    longint mark;
    longint release_at;
    workload = load_case("workload", 6, frames);
    uncorrectable = load_case("uncorrectable", 2, frames);
    if (workload < 0 || uncorrectable < 0)
      return;
    if (frame_counts[(uncorrectable + 1) * 4 + 3] == 0)
      fail("bench: uncorrectable[1] is not marked as failing");
    watchdog_limit = 14 * FRAME_WORDS + 3 * TX_BOUND;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);

    // ONE-CYCLE LINE RESET WHILE A FRAME LEAVES
    // The failing frame is still in I3 when the reset comes, so its DEC_FAIL must never show.
    send_frame(workload);
    send_frame(uncorrectable + 1);
    while (!(frames_out == 0 && tx_busy && tx_word >= 300)) begin
      drive_idle();
      line_step();
    end
    mark = cycle + 4;
    if (axi_level(mark + 1))
      mark++;
    status_may_set = 1'b0;
    fork
      begin
        wait_cycle(mark);
        rst_n = 1'b0;
        line_step();
        rst_n = 1'b1;
        line_release = cycle;
      end
      begin
        rx_idle_until(mark + 1 + RESET_CYCLES);
        send_frame(workload + 2);
      end
      begin
        logic [31:0] data;
        logic [1:0] resp;
        read_at(mark + 1 + 12, CORR_ONES, data, resp);
        if (resp != SLVERR || data != '0)
          fail($sformatf("counter read in cycle 12 of the line reset gave %h with rresp %0d", data, resp));
        read_at(mark + 1 + RESET_CYCLES, CORR_ONES, data, resp);
        if (resp != OKAY || data != '0)
          fail($sformatf("counter read in the first cycle after the line reset gave %h with rresp %0d",
                         data, resp));
        expect_read(CORR_ZEROS, 32'd0);
        expect_read(UNCORR_CW, 32'd0);
        expect_read(IRQ_STATUS, 32'd0);
      end
    join

    // LONG LINE RESET WHILE A FRAME IS DECODED
    // A frame that starts in the reset and runs on after it is dropped, and so is one that starts
    // in cycle 15. No line reset follows, so a frame taken by mistake would reach the output.
    rx_idle(2 * SLOT_CYCLES + 700);
    mark = cycle;
    release_at = mark + 24;
    if (!axi_level(release_at))
      release_at++;
    fork
      begin
        rst_n = 1'b0;
        wait_cycle(release_at);
        rst_n = 1'b1;
        line_release = cycle;
      end
      begin
        rx_idle_until(mark + 10);
        send_words(workload + 3, 0, int'(release_at + 15 - (mark + 10)), 1'b1, 0);
        send_frame(workload + 4);
        send_frame(uncorrectable + 1);
        send_frame(workload + 5);
      end
      begin
        logic [31:0] data;
        logic [1:0] resp;
        wait_cycle(mark + 2);
        read_quick(CORR_ONES);
        read_quick(VERSION);
        read_quick(CORR_ZEROS);
        read_quick(IRQ_ENABLE);
        read_quick(UNCORR_CW);
        read_quick(IRQ_STATUS);
        read_at(release_at + 15, CORR_ONES, data, resp);
        if (resp != SLVERR)
          fail($sformatf("counter read in cycle 15 of the line reset gave rresp %0d", resp));
        read_at(release_at + 19, CORR_ZEROS, data, resp);
        if (resp != OKAY || data != '0)
          fail($sformatf("first counter read after the line reset gave %h with rresp %0d", data, resp));
        expect_read(CORR_ONES, 32'd0);
        expect_read(UNCORR_CW, 32'd0);
        start_reader();
      end
    join

    // AXI RESET WHILE FRAMES ARE DECODED AND SENT
    base = frames_out;
    while (!(frames_out == base && tx_busy && tx_word >= 200)) begin
      drive_idle();
      line_step();
    end
    stop_reader();
    if (!irq)
      fail("irq low after the failing frame was decoded");
    judge_axi_release = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic [1:0] resp;
        longint accepted;
        bit dropped;
        axi_read(VERSION, 100, data, resp, accepted, dropped);
        if (!dropped)
          fail("read waiting for rready survived the AXI reset");
      end
      begin
        logic [1:0] resp;
        longint accepted;
        bit dropped;
        axi_write(IRQ_ENABLE, 32'd1, 4'h1, 100, resp, accepted, dropped);
        if (!dropped)
          fail("write waiting for bready survived the AXI reset");
      end
      begin
        repeat (4)
          axi_step();
        axi_rst_n = 1'b0;
        repeat (9)
          axi_step();
        line_step();
        fork
          begin
            logic [31:0] data;
            logic [1:0] resp;
            longint accepted;
            bit dropped;
            axi_read(IRQ_ENABLE, 0, data, resp, accepted, dropped);
            // The readies are registered, so the read waits one axi_clk cycle.
            if (dropped || accepted != line_release + 3)
              fail($sformatf("read in the first cycle after the AXI reset taken in cycle %0d, not %0d",
                             accepted, line_release + 3));
          end
          begin
            logic [1:0] resp;
            longint accepted;
            bit dropped;
            axi_write(IRQ_STATUS, 32'd0, 4'h1, 0, resp, accepted, dropped);
            if (dropped)
              fail("write in the first cycle after the AXI reset dropped");
          end
          begin
            axi_step();
            axi_rst_n = 1'b1;
            line_release = cycle;
          end
        join
      end
    join
    expect_read(IRQ_STATUS, 32'd0);
    status_may_set = 1'b0;
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);
    expect_read(IRQ_ENABLE, 32'd1);
    start_reader();
    drain();
    stop_reader();
    check_counters();
    expect_read(IRQ_STATUS, 32'd0);
  endtask

  // Counter reads taken in each cycle from the edge that first samples rst_n low to cycle 16 after
  // the release, and rx_sof in each cycle from 1 to 16. A frame taken in the stretch would only show
  // once complete and decoded, so the sofs of cycles 1 to 15 share one release: a frame that starts
  // at any of them is completed by the words that follow without a sof, and its inner pass would
  // reach the counters. Then a frame that starts in cycle 16, with and without an outer pass cut
  // short by the reset before it.
  task automatic run_reset_release();
    int workload;
    int frames;
    int base;
    longint mark;
    longint release_at;
    logic [7:0] counters [3];
    workload = find_case("workload", 2, frames);
    if (workload < 0)
      return;
    counters = '{CORR_ONES, CORR_ZEROS, UNCORR_CW};
    watchdog_limit = cycle + 18 * 40 + 12 * SLOT_CYCLES + 3 * FRAME_WORDS + 2 * TX_BOUND + 8000;
    reset_both();
    reg_write(IRQ_ENABLE, 32'd1, 4'h1);

    // READ AT THE FIRST LOW EDGE
    mark = cycle + 6;
    if (axi_level(mark))
      mark++;
    fork
      begin
        logic [31:0] data;
        logic [1:0] resp;
        read_at(mark, CORR_ONES, data, resp);
        if (resp != OKAY)
          fail($sformatf("counter read at the edge that first samples rst_n low gave rresp %0d", resp));
      end
      begin
        wait_cycle(mark);
        rst_n = 1'b0;
      end
    join

    // ONE RELEASE PER READ CYCLE
    for (int k = 0; k <= RESET_CYCLES; k++) begin
      rst_n = 1'b0;
      release_at = cycle + 4;
      if (axi_level(release_at + k))
        release_at++;
      fork
        begin
          wait_cycle(release_at);
          rst_n = 1'b1;
          line_release = cycle;
        end
        begin
          logic [31:0] data;
          logic [1:0] resp;
          read_at(release_at + k, counters[k % 3], data, resp);
          if (data != '0 || resp != (k < RESET_CYCLES ? SLVERR : OKAY))
            fail($sformatf("counter read in cycle %0d after the release gave %h with rresp %0d", k, data, resp));
        end
      join
      rx_idle(2);
    end

    // SOF IN EVERY CYCLE OF THE STRETCH
    rst_n = 1'b0;
    line_step();
    rst_n = 1'b1;
    line_release = cycle;
    rx_idle(1);
    repeat (RESET_CYCLES - 1)
      send_words(workload, 0, 1, 1'b1, 0);
    send_words(workload, 1, FRAME_WORDS - 1, 1'b0, 0);
    rx_idle_until(line_release + RESET_CYCLES + 5 * SLOT_CYCLES + 64);
    check_counters();

    // SOF IN CYCLE 16
    rst_n = 1'b0;
    line_step();
    rst_n = 1'b1;
    line_release = cycle;
    base = frames_out;
    rx_idle_until(line_release + RESET_CYCLES);
    send_frame(workload + 1);
    drain();
    check_counters();
    if (frames_out != base + 1)
      fail($sformatf("%0d frames left after a frame that started in cycle 16, not 1", frames_out - base));

    // LINE RESET IN AN OUTER PASS
    // A frame that starts in cycle 16 (cycle 0 of slot 0) fills SRAM 0 in slots 0 to 2 and starts at
    // the boundary after slot 3, so its O1 pass reads SRAM 0 in cycles 76 to 1067 of slot 5. The
    // reset comes in the middle of those reads, and the next frame, a different one, starts in cycle
    // 16 and is written to SRAM 0. A read that ran on after the reset would give its row address to
    // the input writes that meet it, and the frame would be decoded from wrong rows.
    rst_n = 1'b0;
    line_step();
    rst_n = 1'b1;
    line_release = cycle;
    rx_idle_until(line_release + RESET_CYCLES);
    send_frame(workload);
    rx_idle_until(line_release + RESET_CYCLES + 5 * SLOT_CYCLES + 546);
    rst_n = 1'b0;
    line_step();
    rst_n = 1'b1;
    line_release = cycle;
    base = frames_out;
    rx_idle_until(line_release + RESET_CYCLES);
    send_frame(workload + 1);
    drain();
    check_counters();
    if (frames_out != base + 1)
      fail($sformatf("%0d frames left after the reset in an outer pass, not 1", frames_out - base));
  endtask

  task automatic run_irq();
    int first;
    int frames;
    logic [31:0] data;
    logic [7:0] unmapped [7];
    first = load_case("uncorrectable", 3, frames);
    if (first < 0)
      return;
    if (frame_counts[first * 4 + 3] != 0 || frame_counts[(first + 1) * 4 + 3] == 0
        || frame_counts[(first + 2) * 4 + 3] != 0)
      fail("bench: only the middle uncorrectable frame must fail");
    watchdog_limit = 3 * FRAME_WORDS + TX_BOUND + 8000;
    reset_both();

    // REGISTER MAP
    unmapped = '{8'h0C, 8'h1C, 8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};
    expect_read(VERSION, VERSION_VALUE);
    foreach (unmapped[i])
      reg_read(unmapped[i], data);
    reg_write(VERSION, 32'hFFFF_FFFF, 4'hF);
    reg_write(8'h0C, 32'hFFFF_FFFF, 4'hF);
    reg_write(8'h1C, 32'hFFFF_FFFF, 4'hF);
    expect_read(VERSION, VERSION_VALUE);
    reg_read(8'h0C, data);
    reg_read(8'h1C, data);

    // BYTE LANE 0
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'h0);
    reg_read(IRQ_ENABLE, data);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
    reg_read(IRQ_ENABLE, data);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    reg_read(IRQ_ENABLE, data);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFE, 4'hF);
    reg_read(IRQ_ENABLE, data);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_read(IRQ_STATUS, 32'd0);

    // DEC_FAIL FROM THE MIDDLE FRAME
    start_reader();
    fork
      begin
        for (int f = 0; f < 3; f++)
          send_frame(first + f);
      end
      begin
        logic [31:0] status;
        logic [31:0] seen;
        logic [1:0] resp;
        longint write_cycle;
        longint read_cycle;
        bit write_dropped;
        bit read_dropped;

        // The middle frame is in I3 when the first one starts to leave, so no O3 has failed yet.
        wait (frames_out == 0 && tx_busy && tx_word >= 16);
        stop_reader();
        expect_read(IRQ_STATUS, 32'd0);
        start_reader();

        wait (frames_out == 1 && tx_busy);
        stop_reader();
        status = '0;
        while (!status[0] && frames_out == 1)
          reg_read(IRQ_STATUS, status);
        if (!status[0])
          fail("IRQ_STATUS still 0 after the failing frame had left");
        if (irq)
          fail("irq high while IRQ_ENABLE is 0");

        reg_write(IRQ_ENABLE, 32'd1, 4'h1);
        expect_irq(1'b1);
        reg_write(IRQ_ENABLE, 32'd0, 4'h0);
        expect_irq(1'b1);
        reg_write(IRQ_ENABLE, 32'd0, 4'h1);
        expect_irq(1'b0);
        expect_read(IRQ_STATUS, 32'd1);
        reg_write(IRQ_ENABLE, 32'd1, 4'h1);
        expect_irq(1'b1);

        reg_write(IRQ_STATUS, 32'hFFFF_FFFF, 4'hE);
        reg_write(IRQ_STATUS, 32'hFFFF_FFFE, 4'hF);
        expect_irq(1'b1);
        expect_read(IRQ_STATUS, 32'd1);

        // A read and a write-1-to-clear in one cycle: the read gives the value from before the write.
        fork
          begin
            axi_write(IRQ_STATUS, 32'd1, 4'h1, 0, resp, write_cycle, write_dropped);
          end
          begin
            repeat (last_write_waits)
              axi_step();
            axi_read(IRQ_STATUS, 0, seen, resp, read_cycle, read_dropped);
          end
        join
        if (write_dropped || read_dropped || write_cycle != read_cycle)
          fail($sformatf("read and write meant for one cycle were taken in cycles %0d and %0d",
                         read_cycle, write_cycle));
        if (seen != 32'd1)
          fail($sformatf("IRQ_STATUS read with its clear gave %h, not 1", seen));
        expect_irq(1'b0);
        status_may_set = 1'b0;
        expect_read(IRQ_STATUS, 32'd0);

        // Writes to the counters are ignored while they hold counts.
        reg_write(CORR_ONES, 32'hFFFF_FFFF, 4'hF);
        reg_write(CORR_ZEROS, 32'd0, 4'hF);
        reg_write(UNCORR_CW, 32'hFFFF_FFFF, 4'hF);
        start_reader();
      end
    join
    drain();
    stop_reader();
    check_counters();
    expect_read(IRQ_STATUS, 32'd0);
  endtask

  // RUN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": run_workload();
      "three_iter": run_case(test_name, "o3_tail");
      "few_roots", "bit2047", "o3_tail": run_case(test_name);
      "every_block": run_case(test_name, "late_flips");
      "counters": run_counters();
      "sof_phase": run_sof_phase();
      "short_frames": run_short_frames();
      "spacing": run_spacing();
      "gaps": run_gaps();
      "resets": begin
        run_resets();
        run_reset_release();
      end
      "reset_release": run_reset_release();
      "irq": run_irq();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    rx_idle(100);
    if (test_name == "workload" && tx_starts > 1) begin
      if ((last_tx_start - first_tx_start) % (tx_starts - 1) == 0)
        $display("FIGURE frame_cycles %0d", (last_tx_start - first_tx_start) / (tx_starts - 1));
      else
        $display("FIGURE frame_cycles %0.2f", real'(last_tx_start - first_tx_start) / real'(tx_starts - 1));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("%s: %0d frames out, %0d register reads, %0d cycles", test_name, frames_out, reads_done, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
