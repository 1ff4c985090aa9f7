// Wrapper of the 256x128 single-port SRAM with its MBIST access and compare.
module ram_256x128 #(
  parameter int BIST_STAGES = 1    // one per 60 um from the MBIST controller
) (
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [7:0]              addr,
  input  logic [127:0]            wdata,
  output logic [127:0]            rdata,
  input  bellbird_pkg::bist_cmd_t bist_cmd,
  output logic                    bist_fail
);

  localparam int WIDTH = 128;

  bellbird_pkg::bist_cmd_t cmd;
  logic                    macro_ce;
  logic                    macro_we;
  logic [7:0]              macro_addr;
  logic [WIDTH-1:0]        macro_wdata;
  logic                    check_q;
  logic                    expect_q;
  logic                    fail_q;

  // BIST COMMAND PIPELINE
  generate
    if (BIST_STAGES == 0) begin : g_direct
      assign cmd = bist_cmd;
    end else begin : g_pipe
      bellbird_pkg::bist_cmd_t [BIST_STAGES-1:0] stage_q;
      always_ff @(posedge clk) begin
        stage_q[0] <= bist_cmd;
        for (int i = 1; i < BIST_STAGES; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end
      assign cmd = stage_q[BIST_STAGES-1];
    end
  endgenerate

  // MACRO PINS
  assign macro_ce = cmd.en ? cmd.ce : ce;
  assign macro_we = cmd.en ? cmd.we : we;
  assign macro_addr = cmd.en ? cmd.addr : addr;
  assign macro_wdata = cmd.en ? {WIDTH{cmd.bg}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  // The read data is compared straight from the macro, one edge after the read.
  always_ff @(posedge clk) begin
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
