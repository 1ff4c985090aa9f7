// Simulation model of the kit's fakeram_256x64 single-port SRAM.
module fakeram_256x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [63:0]   wd_in,
  output reg  [63:0]   rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the word, and the output then shows the word it held before. The output is
  // unknown after a cycle without ce_in, as in the kit's view.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
