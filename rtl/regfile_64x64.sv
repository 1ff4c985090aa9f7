// Wrapper of the 64x64 two-port register file with its MBIST access and compare.
module regfile_64x64 #(
  parameter int BIST_STAGES = 1    // one per 60 um from the MBIST controller
) (
  input  logic                    wclk,
  input  logic                    we,
  input  logic [5:0]              waddr,
  input  logic [63:0]             wdata,
  input  logic                    rclk,
  input  logic                    re,
  input  logic [5:0]              raddr,
  output logic [63:0]             rdata,
  input  bellbird_pkg::bist_cmd_t bist_cmd,    // rclk domain, and wclk is rclk in MBIST
  output logic                    bist_fail
);

  localparam int WIDTH = 64;

  bellbird_pkg::bist_cmd_t cmd;
  logic                    macro_wen;
  logic [5:0]              macro_waddr;
  logic [WIDTH-1:0]        macro_wdata;
  logic                    macro_ren;
  logic [5:0]              macro_raddr;
  logic                    check_q;
  logic                    expect_q;
  logic                    fail_q;

  // BIST COMMAND PIPELINE
  generate
    if (BIST_STAGES == 0) begin : g_direct
      assign cmd = bist_cmd;
    end else begin : g_pipe
      bellbird_pkg::bist_cmd_t [BIST_STAGES-1:0] stage_q;
      always_ff @(posedge rclk) begin
        stage_q[0] <= bist_cmd;
        for (int i = 1; i < BIST_STAGES; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end
      assign cmd = stage_q[BIST_STAGES-1];
    end
  endgenerate

  // MACRO PINS
  // A BIST write goes to the write port and a BIST read to the read port, one of them a cycle.
  assign macro_wen = cmd.en ? cmd.ce && cmd.we : we;
  assign macro_waddr = cmd.en ? cmd.addr[5:0] : waddr;
  assign macro_wdata = cmd.en ? {WIDTH{cmd.bg}} : wdata;
  assign macro_ren = cmd.en ? cmd.ce && !cmd.we : re;
  assign macro_raddr = cmd.en ? cmd.addr[5:0] : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({WIDTH{1'b1}}),
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // COMPARE
  always_ff @(posedge rclk) begin
    check_q <= cmd.en && cmd.ce && !cmd.we && cmd.cmp;
    expect_q <= cmd.bg;
    if (cmd.clear) begin
      fail_q <= 1'b0;
    end else if (check_q && rdata != {WIDTH{expect_q}}) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
