// Model of fakeram7_256x32 with bit 5 of row 0x5a stuck at 1, for the MBIST check that must fail.
module fakeram7_256x32 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [31:0]   wd_in,
  output reg  [31:0]   rd_out
);

  localparam [7:0]  STUCK_ROW = 8'h5a;
  localparam [31:0] STUCK_BIT = 32'h0000_0020;

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= addr_in == STUCK_ROW ? wd_in | STUCK_BIT : wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
