// Builds one output beat from its plan, its stored beats and its header.
module pdu_builder (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Plan
  input  logic                     plan_take,
  input  bellbird_pkg::beat_plan_t plan,

  // Crossbar port
  output logic [1:0]               rd_en,
  output logic [1:0][9:0]          rd_beat,
  input  logic [1:0][127:0]        rd_data,

  // Plan stage and crossbar register of the builder that takes the plan before this one
  input  logic [1:0]               prev_en,
  input  logic [1:0][9:0]          prev_beat,
  input  logic [1:0][127:0]        prev_raw,

  // Plan stage and crossbar register of this builder, to the next one
  output logic [1:0]               own_en,
  output logic [1:0][9:0]          own_beat,
  output logic [1:0][127:0]        own_raw,

  // Built beat
  output logic                     beat_valid,
  output logic [127:0]             beat_data,
  output logic [15:0]              beat_keep,
  output logic                     beat_last,
  output logic [15:0]              beat_user
);

  // CLOCK GATE
  logic gclk;
  logic p_valid;
  logic a_valid;
  logic x_valid;
  logic clock_en;

  assign clock_en = plan_take | p_valid | a_valid | x_valid | !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // FORWARDING
  // A stored beat that the previous plan, taken one cycle earlier, also names is
  // taken from that plan's crossbar register instead of being read again. The two
  // stored beats of one plan differ, so at most one matches.
  logic [1:0]      plan_en;
  logic [1:0][9:0] plan_beat;
  logic [1:0]      forward;
  logic [1:0]      forward_sel;

  assign plan_en[0]   = plan.rd0_en;
  assign plan_en[1]   = plan.rd1_en;
  assign plan_beat[0] = plan.rd0_beat;
  assign plan_beat[1] = plan.rd1_beat;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] match;
      for (int q = 0; q < 2; q++)
        match[q] = prev_en[q] & (prev_beat[q] == plan_beat[p]);
      forward[p]     = plan_en[p] & (match != 2'b00);
      forward_sel[p] = match[1];
    end
  end

  // PLAN STAGE
  bellbird_pkg::beat_plan_t p_plan;
  logic [1:0]               p_forward;
  logic [1:0]               p_forward_sel;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else
      p_valid <= plan_take;
  end

  always_ff @(posedge gclk) begin
    if (plan_take) begin
      p_plan        <= plan;
      p_forward     <= forward;
      p_forward_sel <= forward_sel;
    end
  end

  logic [1:0]      p_want;
  logic [1:0][9:0] p_beat;

  assign p_want[0] = p_valid & p_plan.rd0_en;
  assign p_want[1] = p_valid & p_plan.rd1_en;
  assign p_beat[0] = p_plan.rd0_beat;
  assign p_beat[1] = p_plan.rd1_beat;

  assign rd_en   = p_want & ~p_forward;
  assign rd_beat = p_beat;

  assign own_en   = p_want;
  assign own_beat = p_beat;

  // Beat shape
  // The offset moves byte (offset + j - 5) of the 32-byte window to output byte j,
  // so that the header length and the SO shift share one rotator.
  logic [4:0]  p_offset;
  logic [15:0] p_keep;
  logic [4:0]  p_header_mask;

  assign p_offset = 5'(p_plan.shift) + 5'd5 - 5'(p_plan.hdr_len);

  always_comb begin
    for (int j = 0; j < 16; j++)
      p_keep[j] = 5'(j) < p_plan.nbytes;
    for (int j = 0; j < 5; j++)
      p_header_mask[j] = 3'(j) < p_plan.hdr_len;
  end

  // READ STAGE
  logic [1:0]      a_forward;
  logic [1:0]      a_forward_sel;
  logic [4:0]      a_offset;
  logic [15:0]     a_keep;
  logic [4:0]      a_header_mask;
  logic [39:0]     a_header;
  logic            a_last;
  logic [15:0]     a_user;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= p_valid;
  end

  always_ff @(posedge gclk) begin
    if (p_valid) begin
      a_forward     <= p_forward;
      a_forward_sel <= p_forward_sel;
      a_offset      <= p_offset;
      a_keep        <= p_keep;
      a_header_mask <= p_header_mask;
      a_header      <= p_plan.hdr;
      a_last        <= p_plan.last;
      a_user        <= p_plan.user;
    end
  end

  // CROSSBAR REGISTER
  logic [1:0][127:0] x_raw;
  logic [4:0]        x_offset;
  logic [15:0]       x_keep;
  logic [4:0]        x_header_mask;
  logic [39:0]       x_header;
  logic              x_last;
  logic [15:0]       x_user;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= a_valid;
  end

  always_ff @(posedge gclk) begin
    if (a_valid) begin
      for (int p = 0; p < 2; p++)
        x_raw[p] <= a_forward[p] ? prev_raw[a_forward_sel[p]] : rd_data[p];
      x_offset      <= a_offset;
      x_keep        <= a_keep;
      x_header_mask <= a_header_mask;
      x_header      <= a_header;
      x_last        <= a_last;
      x_user        <= a_user;
    end
  end

  assign own_raw = x_raw;

  // ROTATE AND MERGE
  logic [295:0] padded;
  logic [295:0] rotated;
  logic [15:0]  header_mask;
  logic [127:0] header;

  assign padded      = {x_raw[1], x_raw[0], 40'd0};
  assign rotated     = padded >> {x_offset, 3'b000};
  assign header_mask = {11'd0, x_header_mask};
  assign header      = {88'd0, x_header};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (!x_keep[j])
        beat_data[8 * j +: 8] = 8'h00;
      else if (header_mask[j])
        beat_data[8 * j +: 8] = header[8 * j +: 8];
      else
        beat_data[8 * j +: 8] = rotated[8 * j +: 8];
    end
  end

  assign beat_valid = x_valid;
  assign beat_keep  = x_keep;
  assign beat_last  = x_last;
  assign beat_user  = x_user;

endmodule
