// Descriptor memory of 512 pieces with its free list and the pending-NACK flag of each piece.
module descriptor_pool (
  input  logic                     clk,
  input  logic                     rst_n,

  // Scheduler walk; the next pointer of the last read addresses the macro unless a start is given
  input  logic                     walk_en,
  input  logic                     walk_start,
  input  logic [8:0]               walk_start_idx,
  output logic                     walk_data_valid,
  output logic [8:0]               walk_idx,
  output logic [63:0]              walk_desc,       // macro output, unregistered

  // Packer read or write
  input  logic                     pk_req,
  input  logic                     pk_we,
  input  logic [8:0]               pk_idx,
  input  logic [63:0]              pk_wdata,
  output logic                     pk_gnt,
  output logic                     pk_rd_valid,
  output logic [63:0]              pk_rd_data,

  // Parser read
  input  logic                     ps_req,
  input  logic                     ps_follow,       // read the next piece of the last parser read
  input  logic [8:0]               ps_idx,
  output logic                     ps_gnt,
  output logic                     ps_rd_valid,
  output logic [8:0]               ps_rd_idx,
  output logic [63:0]              ps_rd_data,

  // Free list
  output logic                     alloc_valid,
  output logic [8:0]               alloc_idx,
  input  logic                     alloc_take,
  input  logic                     pk_free_valid,
  input  logic [8:0]               pk_free_idx,
  input  logic                     ps_free_valid,
  input  logic [8:0]               ps_free_idx,

  // Pending NACK per piece
  input  logic                     nack_set_valid,
  input  logic [8:0]               nack_set_idx,
  input  logic                     nack_clear_valid,
  input  logic [8:0]               nack_clear_idx,
  input  logic                     ps_nack_clear_valid,
  input  logic [8:0]               ps_nack_clear_idx,
  input  logic                     nack_move_valid,
  input  logic [8:0]               nack_move_idx,
  input  logic [8:0]               nack_query_idx,
  output logic                     nack_query,

  // MBIST
  input  bellbird_pkg::bist_cmd_t  bist_cmd_desc [2],
  output logic [1:0]               bist_fail_desc
);

  // WALK ADDRESS
  logic [63:0] rdata [2];
  logic [8:0]  walk_addr;

  assign walk_desc = walk_idx[0] ? rdata[1] : rdata[0];
  assign walk_addr = walk_start ? walk_start_idx : walk_desc[26:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_data_valid <= 1'b0;
    end else begin
      walk_data_valid <= walk_en;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_en) begin
      walk_idx <= walk_addr;
    end
  end

  // CLIENT GRANTS
  // A walk read from a given index owns only its own macro; one that follows a next pointer
  // owns both. Otherwise the packer comes first in its macro, then the parser. A parser read
  // that follows a next pointer finds its macro from the macro output, like the walk.
  logic       walk_known;
  logic       walk_both;
  logic       ps_macro;
  logic [8:0] ps_addr;

  assign walk_known = walk_en & walk_start;
  assign walk_both  = walk_en & !walk_start;
  assign ps_addr    = ps_follow ? (ps_macro ? rdata[1][26:18] : rdata[0][26:18]) : ps_idx;
  assign pk_gnt     = pk_req & !walk_both & !(walk_known & (walk_start_idx[0] == pk_idx[0]));
  assign ps_gnt     = ps_req & !walk_both & !(walk_known & (walk_start_idx[0] == ps_addr[0]))
                      & !(pk_gnt & (pk_idx[0] == ps_addr[0]));

  // MACRO PINS
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_ce[m]   = 1'b0;
      ram_we[m]   = 1'b0;
      ram_addr[m] = walk_addr[8:1];
      if (walk_en && walk_addr[0] == 1'(m)) begin
        ram_ce[m] = 1'b1;
      end else if (pk_gnt && pk_idx[0] == 1'(m)) begin
        ram_ce[m]   = 1'b1;
        ram_we[m]   = pk_we;
        ram_addr[m] = pk_idx[8:1];
      end else if (ps_gnt && ps_addr[0] == 1'(m)) begin
        ram_ce[m]   = 1'b1;
        ram_addr[m] = ps_addr[8:1];
      end
    end
  end

  ram_256x64 #(.BIST_STAGES(2)) u_desc0 (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_addr[0]),
    .wdata     (pk_wdata),
    .rdata     (rdata[0]),
    .bist_cmd  (bist_cmd_desc[0]),
    .bist_fail (bist_fail_desc[0])
  );

  ram_256x64 #(.BIST_STAGES(2)) u_desc1 (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_addr[1]),
    .wdata     (pk_wdata),
    .rdata     (rdata[1]),
    .bist_cmd  (bist_cmd_desc[1]),
    .bist_fail (bist_fail_desc[1])
  );

  // CLIENT READ DATA
  logic       pk_read;
  logic       pk_macro;
  logic       ps_read;
  logic [8:0] ps_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_read     <= 1'b0;
      ps_read     <= 1'b0;
      pk_rd_valid <= 1'b0;
      ps_rd_valid <= 1'b0;
    end else begin
      pk_read     <= pk_gnt & !pk_we;
      ps_read     <= ps_gnt;
      pk_rd_valid <= pk_read;
      ps_rd_valid <= ps_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_gnt) begin
      pk_macro <= pk_idx[0];
    end
    if (ps_gnt) begin
      ps_macro  <= ps_addr[0];
      ps_last   <= ps_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_read) begin
      pk_rd_data <= pk_macro ? rdata[1] : rdata[0];
    end
    if (ps_read) begin
      ps_rd_data <= ps_macro ? rdata[1] : rdata[0];
      ps_rd_idx  <= ps_last;
    end
  end

  // FREE LIST
  // Sixteen groups of 32 blocks. The first group with a free block is registered, and the
  // next cycle takes the lowest free block of that group. A group emptied by the take just
  // before gives one idle cycle.
  logic [511:0]     free_map;
  logic [15:0]      group_free;
  logic [3:0]       scan_group;
  logic             scan_ok;
  logic [31:0]      scan_word;
  logic [4:0]       scan_bit;
  logic             scan_hit;
  logic             take_new;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[32 * g +: 32];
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

  assign scan_word = free_map[32 * scan_group +: 32];

  always_comb begin
    scan_hit = 1'b0;
    scan_bit = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (scan_word[b]) begin
        scan_hit = 1'b1;
        scan_bit = 5'(b);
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
      if (pk_free_valid) begin
        free_map[pk_free_idx] <= 1'b1;
      end
      if (ps_free_valid) begin
        free_map[ps_free_idx] <= 1'b1;
      end
    end
  end

  // PENDING NACK FLAGS
  // A freed piece loses its flag, so a reused block never inherits one.
  logic [511:0] nack_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_map <= '0;
    end else begin
      if (nack_set_valid) begin
        nack_map[nack_set_idx] <= 1'b1;
      end
      if (nack_move_valid) begin
        nack_map[nack_move_idx] <= 1'b1;
      end
      if (nack_clear_valid) begin
        nack_map[nack_clear_idx] <= 1'b0;
      end
      if (ps_nack_clear_valid) begin
        nack_map[ps_nack_clear_idx] <= 1'b0;
      end
      if (pk_free_valid) begin
        nack_map[pk_free_idx] <= 1'b0;
      end
      if (ps_free_valid) begin
        nack_map[ps_free_idx] <= 1'b0;
      end
    end
  end

  assign nack_query = nack_map[nack_query_idx];

endmodule
