// Status word FIFO from the uplink clock to the core clock, held in a 64x64 register file.
module status_fifo #(
  parameter int BIST_STAGES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,             // core reset, synchronized
  input  logic                    ul_clk,
  input  logic                    rst_n_pin,         // core reset pin
  input  logic                    ul_rst_n_pin,      // uplink reset pin
  input  logic                    test_mode,
  output logic                    wr_rst_n,          // ul_clk: either reset, for the uplink side

  // PORT OPEN STATE
  input  logic                    sweep_done,        // clk
  input  logic                    mbist_lock,        // clk
  output logic                    wr_open,           // ul_clk

  // WRITE SIDE, UL_CLK
  input  logic                    wr_valid,
  output logic                    wr_ready,
  input  logic [63:0]             wr_data,

  // READ SIDE, CLK
  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [63:0]             rd_data,
  output logic                    rd_flush,

  // MBIST, CLK
  input  logic                    clk_switch_req,
  output logic                    clk_switch_done,
  input  bellbird_pkg::bist_cmd_t bist_cmd,
  output logic                    bist_fail
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  logic        pins_n;
  logic        rd_rst_n;
  logic        open_q;
  logic        fifo_wclk;

  logic [6:0]  wr_bin_q;
  logic [6:0]  wr_gray_q;
  logic [6:0]  rd_gray_seen;
  logic        full;
  logic        write_q;
  logic [5:0]  waddr_q;
  logic [63:0] wdata_q;

  logic [6:0]  rd_bin_q;
  logic [6:0]  rd_gray_q;
  logic [6:0]  wr_gray_seen;
  logic        empty;
  logic        pop;
  logic [1:0]  held_next;
  logic        read_issue;
  logic        read_pending_q;
  logic [63:0] ram_rdata;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        flush_pending_q;
  logic        rd_flush_q;

  // COUPLED RESETS
  // Either reset pin empties both sides, each through a synchronizer of its own clock.
  assign pins_n = rst_n_pin && ul_rst_n_pin;

  reset_sync u_rd_reset (
    .clk       (clk),
    .rst_n_pin (pins_n),
    .test_mode (test_mode),
    .rst_n     (rd_rst_n)
  );

  reset_sync u_wr_reset (
    .clk       (ul_clk),
    .rst_n_pin (pins_n),
    .test_mode (test_mode),
    .rst_n     (wr_rst_n)
  );

  // OPEN STATE TO THE UPLINK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= sweep_done && !mbist_lock;
    end
  end

  sync_bit u_open_sync (
    .clk   (ul_clk),
    .rst_n (wr_rst_n),
    .d     (open_q),
    .q     (wr_open)
  );

  // WRITE SIDE
  // The word is registered and written one cycle after it is taken. The Gray pointer is published
  // in that cycle too, so the read side never sees a word before the macro holds it.
  assign full = to_gray(wr_bin_q) == {~rd_gray_seen[6:5], rd_gray_seen[4:0]};
  assign wr_ready = !full;

  always_ff @(posedge ul_clk) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      write_q <= 1'b0;
    end else begin
      wr_gray_q <= to_gray(wr_bin_q);
      write_q <= wr_valid && wr_ready;
      if (wr_valid && wr_ready) begin
        wr_bin_q <= wr_bin_q + 7'd1;
      end
    end
  end

  always_ff @(posedge ul_clk) begin
    if (wr_valid && wr_ready) begin
      waddr_q <= wr_bin_q[5:0];
      wdata_q <= wr_data;
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk   (ul_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_q[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // WRITE CLOCK
  clock_switch u_clock_switch (
    .clk0      (ul_clk),
    .clk1      (clk),
    .rst1_n    (rst_n),
    .select    (clk_switch_req),
    .test_mode (test_mode),
    .clk_out   (fifo_wclk),
    .clk1_on   (clk_switch_done)
  );

  // MACRO
  regfile_64x64 #(
    .BIST_STAGES (BIST_STAGES)
  ) u_fifo_ram (
    .wclk      (fifo_wclk),
    .we        (write_q),
    .waddr     (waddr_q),
    .wdata     (wdata_q),
    .rclk      (clk),
    .re        (read_issue),
    .raddr     (rd_bin_q[5:0]),
    .rdata     (ram_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // READ SIDE
  // A read is issued only when its word will find room among the two output registers, so the
  // macro can be read every cycle while the parser takes a word every cycle.
  for (genvar i = 0; i < 7; i++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_seen[i])
    );
  end

  assign empty = rd_gray_q == wr_gray_seen;
  assign pop = out_valid_q && rd_ready;
  assign held_next = 2'(out_valid_q) + 2'(spare_valid_q) + 2'(read_pending_q) - 2'(pop);
  assign read_issue = !empty && held_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      if (read_issue) begin
        rd_bin_q <= rd_bin_q + 7'd1;
        rd_gray_q <= to_gray(rd_bin_q + 7'd1);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (pop && spare_valid_q) begin
      spare_valid_q <= read_pending_q;
    end else if (pop || !out_valid_q) begin
      out_valid_q <= read_pending_q;
    end else if (read_pending_q) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid_q) begin
      out_data_q <= spare_data_q;
      if (read_pending_q) begin
        spare_data_q <= ram_rdata;
      end
    end else if ((pop || !out_valid_q) && read_pending_q) begin
      out_data_q <= ram_rdata;
    end else if (read_pending_q) begin
      spare_data_q <= ram_rdata;
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data = out_data_q;

  // FLUSH
  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      flush_pending_q <= 1'b1;
      rd_flush_q <= 1'b0;
    end else begin
      flush_pending_q <= 1'b0;
      rd_flush_q <= flush_pending_q;
    end
  end

  // The flush stands from the reset's arrival on, so that a PDU waiting in the parser is dropped
  // before a grant's hold can end during the reset.
  assign rd_flush = flush_pending_q || rd_flush_q;

endmodule
