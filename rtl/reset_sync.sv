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
  assign rst_n = test_mode ? rst_n_pin : stage_q[1];

endmodule
