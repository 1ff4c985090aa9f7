// Glitch-free switch between two running clocks, built from two clock gates.
module clock_switch (
  input  logic clk0,          // selected after reset
  input  logic clk1,
  input  logic rst1_n,        // clk1 domain
  input  logic select,        // clk1 domain: request clk1
  input  logic test_mode,     // forces clk0
  output logic clk_out,
  output logic clk1_on        // clk1 domain: clk_out follows clk1
);

  logic allow0_q;
  logic clk1_on_q;
  logic settled_q;
  logic clk0_on;
  logic clk0_on_seen;
  logic gclk0;
  logic gclk1;

  // SWITCH CONTROL
  // Each change completes before the next one starts: clk1 waits until clk0's gate is seen closed,
  // and clk0's gate is seen open again before a new request is taken. A select that toggles faster
  // than the round trip therefore never opens both gates.
  always_ff @(posedge clk1) begin
    if (!rst1_n) begin
      allow0_q <= 1'b1;
      clk1_on_q <= 1'b0;
      settled_q <= 1'b0;
    end else if (!settled_q) begin
      if (allow0_q && clk0_on_seen) begin
        settled_q <= 1'b1;
      end
      if (!allow0_q && !clk0_on_seen) begin
        clk1_on_q <= 1'b1;
        settled_q <= 1'b1;
      end
    end else if (allow0_q && select) begin
      allow0_q <= 1'b0;
      settled_q <= 1'b0;
    end else if (clk1_on_q && !select) begin
      clk1_on_q <= 1'b0;
      allow0_q <= 1'b1;
      settled_q <= 1'b0;
    end
  end

  assign clk1_on = clk1_on_q;

  // HANDSHAKE WITH THE CLK0 SIDE
  // Neither synchronizer is reset. A reset of one side alone would make the other side's view of
  // its gate wrong for a few cycles, and a request in that window could open both gates.
  sync_bit u_allow0_sync (
    .clk   (clk0),
    .rst_n (1'b1),
    .d     (allow0_q),
    .q     (clk0_on)
  );

  sync_bit u_clk0_on_sync (
    .clk   (clk1),
    .rst_n (1'b1),
    .d     (clk0_on),
    .q     (clk0_on_seen)
  );

  // GATES AND MERGE
  clock_gate u_gate0 (
    .clk     (clk0),
    .en      (clk0_on),
    .test_en (test_mode),
    .gclk    (gclk0)
  );

  clock_gate u_gate1 (
    .clk     (clk1),
    .en      (clk1_on_q && !test_mode),
    .test_en (1'b0),
    .gclk    (gclk1)
  );

  // A gate's output is low while it is closed, so an OR merges them.
  OR2x2_ASAP7_75t_R u_merge (
    .A (gclk0),
    .B (gclk1),
    .Y (clk_out)
  );

endmodule
