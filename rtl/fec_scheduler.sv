// Pass scheduler: slot counter, frame start rule and the six passes of every frame.
module fec_scheduler #(
  parameter int OUTER_GO = 50,          // slot cycle in which the outer reads start
  parameter int SEND_GO = 1079          // slot cycle before the send slot in which its reads start
) (
  input  logic       clk,
  input  logic       live,

  input  logic       frame_done,

  output logic [3:0] pass_start,
  output logic [2:0] pass_sram,

  output logic       outer_go,
  output logic [2:0] outer_sram,
  output logic       outer_last,        // the pass is O3

  output logic       tx_go,
  output logic [2:0] tx_sram
);

  // CHECK ARMING
  // The checks wait for eight cycles of reset, so that no state from before
  // the first reset is judged. Synthesis removes the counter with the checks.
  logic [3:0] checks_reset = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!live && checks_reset != 4'd8)
      checks_reset <= checks_reset + 4'd1;
  end

  assign checks_armed = checks_reset == 4'd8;

  localparam int SLOT_CYCLES = 1088;
  localparam int SRAM_COUNT = 5;
  localparam int LAND_CYCLES = 2;
  localparam int AGES = 7;

  // SLOT COUNTER
  logic [10:0] slot;
  logic        decide;

  always_ff @(posedge clk) begin
    if (!live)
      slot <= 11'd0;
    else if (slot == 11'(SLOT_CYCLES - 1))
      slot <= 11'd0;
    else
      slot <= slot + 11'd1;
  end

  assign decide = live && slot == 11'(SLOT_CYCLES - 1);

  // READY FRAMES
  // A frame counts as ready once its last row write has had time to pass the
  // slice edge registers and reach the SRAM.
  logic [LAND_CYCLES-1:0] land;
  logic                   landed;

  always_ff @(posedge clk) begin
    if (!live)
      land <= '0;
    else
      land <= {land[LAND_CYCLES-2:0], frame_done};
  end

  assign landed = land[LAND_CYCLES-1];

  // START RULE
  logic [1:0] pending;
  logic [2:0] distance;     // slots from the last start to the coming boundary
  logic [2:0] next_sram;
  logic       start;

  assign start = decide && (pending != 2'd0 || landed) && (distance == 3'd3 || distance >= 3'd5);

  always_ff @(posedge clk) begin
    if (!live) begin
      pending   <= 2'd0;
      distance  <= 3'd5;
      next_sram <= 3'd0;
    end else begin
      pending <= pending + {1'b0, landed} - {1'b0, start};
      if (decide)
        distance <= start ? 3'd1 : (distance >= 3'd5 ? 3'd5 : distance + 3'd1);
      if (start)
        next_sram <= next_sram == 3'(SRAM_COUNT - 1) ? 3'd0 : next_sram + 3'd1;
    end
  end

  // FRAME AGES
  // Entry k holds the frame that started k boundaries ago, so ages 0, 2 and 4
  // are inner passes and 1, 3 and 5 outer passes. A frame leaves age 6 into
  // its send slot.
  logic [AGES-1:0]      age_valid;
  logic [AGES-1:0][2:0] age_sram;

  always_ff @(posedge clk) begin
    if (!live)
      age_valid <= '0;
    else if (decide)
      age_valid <= {age_valid[AGES-2:0], start};
    if (decide)
      age_sram <= {age_sram[AGES-2:0], next_sram};
  end

  // INNER PASSES
  logic       inner_next;
  logic [2:0] inner_next_sram;

  assign inner_next = start || age_valid[1] || age_valid[3];

  always_comb begin
    if (start)
      inner_next_sram = next_sram;
    else if (age_valid[1])
      inner_next_sram = age_sram[1];
    else
      inner_next_sram = age_sram[3];
  end

  always_ff @(posedge clk) begin
    if (!live)
      pass_start <= 4'd0;
    else
      pass_start <= {4{decide && inner_next}};
    if (decide && inner_next)
      pass_sram <= inner_next_sram;
  end

  // OUTER PASSES
  logic       outer_now;
  logic [2:0] outer_now_sram;

  assign outer_now = age_valid[1] || age_valid[3] || age_valid[5];

  always_comb begin
    if (age_valid[1])
      outer_now_sram = age_sram[1];
    else if (age_valid[3])
      outer_now_sram = age_sram[3];
    else
      outer_now_sram = age_sram[5];
  end

  always_ff @(posedge clk) begin
    if (!live)
      outer_go <= 1'b0;
    else
      outer_go <= outer_now && slot == 11'(OUTER_GO - 1);
    outer_sram <= outer_now_sram;
    outer_last <= age_valid[5];
  end

  // OUTPUT
  // The send reads start before the boundary, so that the first word leaves
  // in the boundary cycle itself. O3 has long finished with the SRAM by then.
  always_ff @(posedge clk) begin
    if (!live)
      tx_go <= 1'b0;
    else
      tx_go <= age_valid[6] && slot == 11'(SEND_GO - 1);
    tx_sram <= age_sram[6];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && live) begin
      assert (!(age_valid[1] && age_valid[3]) && !(age_valid[3] && age_valid[5]) && !(age_valid[1] && age_valid[5]));
      assert (!(start && (age_valid[1] || age_valid[3])));
      assert (!(pending == 2'd3 && landed));
    end
  end

endmodule
