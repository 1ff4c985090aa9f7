// Retransmission entries of all bearers, with their free list and atomic entry updates.
module retx_list (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Scheduler reads
  input  logic                     sch_rd_valid,
  input  logic [7:0]               sch_rd_idx,
  output logic                     sch_rd_done,
  output logic [63:0]              sch_rd_data,

  // Operation ports: 0 scheduler, 1 parser, 2 packer
  input  logic [2:0]               op_valid,
  output logic [2:0]               op_ready,
  input  logic [2:0][1:0]          op_code,
  input  logic [2:0][7:0]          op_idx,
  input  logic [2:0][63:0]         op_data,
  output logic [2:0]               resp_valid,
  output logic [63:0]              resp_data,

  // Free list
  output logic                     alloc_valid,
  output logic [7:0]               alloc_idx,
  input  logic                     alloc_take,
  output logic                     list_full,
  input  logic                     sch_free_valid,
  input  logic [7:0]               sch_free_idx,
  input  logic                     pk_free_valid,
  input  logic [7:0]               pk_free_idx,
  input  logic                     ps_free_valid,
  input  logic [7:0]               ps_free_idx,

  // MBIST
  input  bellbird_pkg::bist_cmd_t  bist_cmd,
  output logic                     bist_fail
);

  // OPERATION CODES
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_LINK   = 2'd2;
  localparam logic [1:0] OP_UPDATE = 2'd3;

  // CLOCK GATE
  // The entry pipeline and its macro port idle between status PDUs and grants.
  logic gclk;
  logic busy;
  logic clock_en;

  assign clock_en = busy | (|op_valid) | sch_rd_valid | !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // OPERATION SELECT
  logic       any_op;
  logic [1:0] pick;
  logic       issue;

  always_comb begin
    any_op = 1'b0;
    pick   = 2'd0;
    for (int c = 2; c >= 0; c--) begin
      if (op_valid[c]) begin
        any_op = 1'b1;
        pick   = 2'(c);
      end
    end
  end

  // PIPELINE REGISTERS
  logic        p1_valid;
  logic [1:0]  p1_client;
  logic [1:0]  p1_code;
  logic [7:0]  p1_idx;
  logic [63:0] p1_data;

  logic        p2_valid;
  logic [1:0]  p2_client;
  logic [1:0]  p2_code;
  logic [7:0]  p2_idx;
  logic [63:0] p2_data;
  logic [63:0] p2_entry;

  logic        p3_valid;
  logic [7:0]  p3_idx;
  logic [63:0] p3_entry;

  logic        last_valid;
  logic [7:0]  last_idx;
  logic [63:0] last_entry;

  logic        sch_pending;

  assign busy = p1_valid | p2_valid | p3_valid | last_valid | (|resp_valid) | sch_pending | sch_rd_done;

  // MACRO PORT
  logic        p3_write;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] rdata;

  assign p3_write = p3_valid & !sch_rd_valid;
  assign issue    = any_op & !sch_rd_valid & !p3_valid & !p1_valid;

  always_comb begin
    op_ready = 3'd0;
    if (issue) begin
      op_ready[pick] = 1'b1;
    end
  end

  always_comb begin
    ram_ce   = sch_rd_valid | p3_valid | issue;
    ram_we   = !sch_rd_valid & p3_valid;
    ram_addr = op_idx[pick];
    if (sch_rd_valid) begin
      ram_addr = sch_rd_idx;
    end else if (p3_valid) begin
      ram_addr = p3_idx;
    end
  end

  ram_256x64 #(.BIST_STAGES(2)) u_retx_ram (
    .clk       (clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (p3_entry),
    .rdata     (rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // STAGE 1
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      p1_client <= pick;
      p1_code   <= op_code[pick];
      p1_idx    <= op_idx[pick];
      p1_data   <= op_data[pick];
    end
  end

  // STAGE 2: FORWARD AND APPLY
  logic [63:0] fwd_entry;
  logic [63:0] new_entry;
  logic        writes;
  logic        p2_move;

  always_comb begin
    fwd_entry = p2_entry;
    if (p3_valid && p3_idx == p2_idx) begin
      fwd_entry = p3_entry;
    end else if (last_valid && last_idx == p2_idx) begin
      fwd_entry = last_entry;
    end
  end

  always_comb begin
    new_entry = fwd_entry;
    writes    = 1'b1;
    case (p2_code)
      OP_WRITE: begin
        new_entry = p2_data;
      end
      OP_LINK: begin
        new_entry[55:48] = p2_data[55:48];
      end
      // Bit 58 of the data clears the shared bit alone
      OP_UPDATE: begin
        if (p2_data[58]) begin
          new_entry[57] = 1'b0;
        end else begin
          new_entry[31:18] = p2_data[31:18];
          new_entry[57:56] = p2_data[57:56];
        end
      end
      OP_READ: begin
        writes = 1'b0;
      end
      default: begin
        writes = 1'b0;
      end
    endcase
  end

  assign p2_move = p2_valid & (!p3_valid | p3_write);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (p1_valid) begin
      p2_valid <= 1'b1;
    end else if (p2_move) begin
      p2_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (p1_valid) begin
      p2_client <= p1_client;
      p2_code   <= p1_code;
      p2_idx    <= p1_idx;
      p2_data   <= p1_data;
      p2_entry  <= rdata;
    end else if (p2_valid) begin
      p2_entry <= fwd_entry;
    end
  end

  // STAGE 3: WRITE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (p2_move) begin
      p3_valid <= writes;
    end else if (p3_write) begin
      p3_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (p2_move) begin
      p3_idx   <= p2_idx;
      p3_entry <= new_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= p3_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (p3_write) begin
      last_idx   <= p3_idx;
      last_entry <= p3_entry;
    end
  end

  // RESPONSE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      resp_valid <= 3'd0;
    end else begin
      resp_valid <= 3'd0;
      if (p2_move) begin
        resp_valid[p2_client] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (p2_move) begin
      resp_data <= fwd_entry;
    end
  end

  // SCHEDULER READ
  logic [7:0] sch_pending_idx;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sch_pending <= 1'b0;
      sch_rd_done <= 1'b0;
    end else begin
      sch_pending <= sch_rd_valid;
      sch_rd_done <= sch_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (sch_rd_valid) begin
      sch_pending_idx <= sch_rd_idx;
    end
  end

  always_ff @(posedge gclk) begin
    if (sch_pending) begin
      if (p3_valid && p3_idx == sch_pending_idx) begin
        sch_rd_data <= p3_entry;
      end else begin
        sch_rd_data <= rdata;
      end
    end
  end

  // FREE LIST
  logic [255:0] free_map;
  logic [15:0]  group_free;
  logic [3:0]   scan_group;
  logic         scan_ok;
  logic [15:0]  scan_word;
  logic [3:0]   scan_bit;
  logic         scan_hit;
  logic         take_new;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[16 * g +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ok    <= 1'b0;
      scan_group <= 4'd0;
    end else begin
      scan_ok    <= |group_free;
      scan_group <= 4'd0;
      for (int g = 15; g >= 0; g--) begin
        if (group_free[g]) begin
          scan_group <= 4'(g);
        end
      end
    end
  end

  assign scan_word = free_map[16 * scan_group +: 16];

  always_comb begin
    scan_hit = 1'b0;
    scan_bit = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (scan_word[b]) begin
        scan_hit = 1'b1;
        scan_bit = 4'(b);
      end
    end
  end

  assign take_new = scan_ok & scan_hit & (!alloc_valid | alloc_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else if (take_new) begin
      alloc_valid <= 1'b1;
    end else if (alloc_take) begin
      alloc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      alloc_idx <= {scan_group, scan_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (take_new) begin
        free_map[{scan_group, scan_bit}] <= 1'b0;
      end
      if (sch_free_valid) begin
        free_map[sch_free_idx] <= 1'b1;
      end
      if (pk_free_valid) begin
        free_map[pk_free_idx] <= 1'b1;
      end
      if (ps_free_valid) begin
        free_map[ps_free_idx] <= 1'b1;
      end
    end
  end

  // Full when no entry is free and none is held ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_full <= 1'b0;
    end else begin
      list_full <= !(|free_map) & !alloc_valid & !sch_free_valid & !pk_free_valid & !ps_free_valid;
    end
  end

endmodule
