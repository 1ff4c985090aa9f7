// Deals plans to the builders and sends their beats on the output stream in order.
module output_stage #(
  parameter int BUILDERS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Plan stream
  input  logic                             plan_valid,
  output logic                             plan_ready,
  output logic [BUILDERS-1:0]              plan_take,
  input  logic                             write_hold,

  // Built beats
  input  logic [BUILDERS-1:0]              beat_valid,
  input  logic [BUILDERS-1:0][127:0]       beat_data,
  input  logic [BUILDERS-1:0][15:0]        beat_keep,
  input  logic [BUILDERS-1:0]              beat_last,
  input  logic [BUILDERS-1:0][15:0]        beat_user,

  // Output stream
  output logic                             out_tvalid,
  input  logic                             out_tready,
  output logic [127:0]                     out_tdata,
  output logic [15:0]                      out_tkeep,
  output logic                             out_tlast,
  output logic [15:0]                      out_tuser
);

  // Beats in flight: one in each of the builders' three stages, the beat register,
  // the output register and one spare, so that plan_ready can come from registers
  // at full rate. The skid queue and the output register hold them all when
  // out_tready stays low.
  localparam int IN_FLIGHT = 6;
  localparam int SKID      = IN_FLIGHT - 1;
  localparam int SKID_BITS = $clog2(SKID);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [15:0]  user;
  } out_beat_t;

  // DISPATCH
  // Plans go to the builders in turn. A builder's pipeline never stalls, so its beat
  // reaches the beat register exactly three cycles after the take, and order holds
  // by itself.
  localparam int TURN_BITS = (BUILDERS > 1) ? $clog2(BUILDERS) : 1;

  logic [TURN_BITS-1:0] turn;
  logic [2:0]           in_flight;
  logic                 take;
  logic                 fire;
  logic                 hold_now;

  assign plan_ready = (in_flight < 3'(IN_FLIGHT)) & !hold_now;
  assign take       = plan_valid & plan_ready;
  assign plan_take  = BUILDERS'(take) << turn;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else if (take)
      turn <= (turn == TURN_BITS'(BUILDERS - 1)) ? '0 : turn + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + 3'(take) - 3'(fire);
  end

  // WRITE HOLDS
  // A write hold that costs a plan is honoured at most once in any eight cycles, so that a
  // grant taken while the one before it still streams loses at most one plan slot to the
  // payload store. A write can then wait longer than the store's four cycles.
  localparam int HOLD_SPACING = 8;

  logic [2:0] hold_wait;
  logic       hold_cost;

  assign hold_now  = write_hold & (hold_wait == 3'd0);
  assign hold_cost = hold_now & plan_valid & (in_flight < 3'(IN_FLIGHT));

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_wait <= 3'd0;
    else if (hold_cost)
      hold_wait <= 3'(HOLD_SPACING - 1);
    else if (hold_wait != 3'd0)
      hold_wait <= hold_wait - 3'd1;
  end

  // BEAT REGISTER
  // The builders sit in the centre channel and the output register at the east
  // edge, so the built beat is registered once before it makes that trip.
  logic      built_valid;
  out_beat_t built_beat;
  logic      in_valid;
  out_beat_t in_beat;

  always_comb begin
    built_valid = 1'b0;
    built_beat  = '0;
    for (int i = 0; i < BUILDERS; i++) begin
      if (beat_valid[i]) begin
        built_valid     = 1'b1;
        built_beat.data = built_beat.data | beat_data[i];
        built_beat.keep = built_beat.keep | beat_keep[i];
        built_beat.last = built_beat.last | beat_last[i];
        built_beat.user = built_beat.user | beat_user[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= built_valid;
  end

  always_ff @(posedge clk) begin
    if (built_valid)
      in_beat <= built_beat;
  end

  // SKID QUEUE
  out_beat_t            skid [SKID];
  logic [SKID_BITS-1:0] skid_head;
  logic [SKID_BITS-1:0] skid_tail;
  logic [2:0]           skid_count;
  logic                 skid_empty;
  logic                 out_free;
  logic                 push;
  logic                 pop;

  assign fire       = out_tvalid & out_tready;
  assign out_free   = !out_tvalid | out_tready;
  assign skid_empty = skid_count == 3'd0;
  assign pop        = out_free & !skid_empty;
  assign push       = in_valid & !(out_free & skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= 3'd0;
    end else begin
      if (push)
        skid_tail <= (skid_tail == SKID_BITS'(SKID - 1)) ? '0 : skid_tail + 1'b1;
      if (pop)
        skid_head <= (skid_head == SKID_BITS'(SKID - 1)) ? '0 : skid_head + 1'b1;
      skid_count <= skid_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID; k++)
      if (push && skid_tail == SKID_BITS'(k))
        skid[k] <= in_beat;
  end

  out_beat_t skid_out;

  always_comb begin
    skid_out = '0;
    for (int k = 0; k < SKID; k++)
      if (skid_head == SKID_BITS'(k))
        skid_out = skid[k];
  end

  // OUTPUT REGISTER
  out_beat_t out_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_tvalid <= 1'b0;
    else if (out_free)
      out_tvalid <= !skid_empty | in_valid;
  end

  always_ff @(posedge clk) begin
    if (out_free && (in_valid || !skid_empty))
      out_beat <= skid_empty ? in_beat : skid_out;
  end

  assign out_tdata = out_beat.data;
  assign out_tkeep = out_beat.keep;
  assign out_tlast = out_beat.last;
  assign out_tuser = out_beat.user;

  // CHECKS
  a_one_beat: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_valid & (beat_valid - 1'b1)) == '0);
  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && skid_count == 3'(SKID)));

  // A plan refused for a write hold is never followed by another within eight cycles
  logic refused;

  assign refused = plan_valid & (in_flight < 3'(IN_FLIGHT)) & !plan_ready;

  a_hold_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    refused |-> !$past(refused, 1) && !$past(refused, 2) && !$past(refused, 3) && !$past(refused, 4)
                && !$past(refused, 5) && !$past(refused, 6) && !$past(refused, 7));

endmodule
