// Reset synchronizer: asserts with the pin, releases two clock edges after it.
module reset_sync #(
  parameter bit ASYNC = 1'b0    // asynchronous-reset flops, for the TAP only
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // Scan flops have no asynchronous reset, so the pin resets both stages through their D input.
  generate
    if (ASYNC) begin : g_async
      always_ff @(posedge clk or negedge rst_n_pin) begin
        if (!rst_n_pin) begin
          stage_q <= '0;
        end else begin
          stage_q <= {stage_q[0], 1'b1};
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        if (!rst_n_pin) begin
          stage_q <= '0;
        end else begin
          stage_q <= {stage_q[0], 1'b1};
        end
      end
    end
  endgenerate

  // TEST BYPASS
  // A kit AND-OR cell with no consensus term, so that with test_mode low the pin reaches no logic
  // but the synchronizer. A mux left to synthesis kept rst_n in a redundant term of the output.
  // Without that term a change of test_mode can pulse the output, so test_mode only changes while
  // the resets are held (the tester holds trst_n low throughout scan).
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (functional),
    .B2 (stage_q[1]),
    .Y  (rst_n)
  );

endmodule
