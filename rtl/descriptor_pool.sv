// Descriptor memory of 512 pieces with its free list and the pending-NACK flag of each piece.
module descriptor_pool (
  input  logic                     clk,
  input  logic                     rst_n,

  // Scheduler walk; the next pointer of the last read addresses the macro unless a start is given
  input  logic                     walk_en,
  input  logic                     walk_start,
  input  logic                     walk_spare,      // the read may be refused; the walk reads again next cycle
  input  logic [8:0]               walk_start_idx,
  output logic                     walk_data_valid,
  output logic [8:0]               walk_idx,
  output logic [63:0]              walk_desc,       // macro output, unregistered

  // Packer read or write
  input  logic                     pk_req,
  input  logic                     pk_urgent,       // a queued descriptor write has waited two cycles
  input  logic                     pk_we,
  input  logic [8:0]               pk_idx,
  input  logic [63:0]              pk_wdata,
  output logic                     pk_gnt,
  output logic                     pk_rd_valid,
  output logic [63:0]              pk_rd_data,

  // Release engine read
  input  logic                     rel_req,
  input  logic                     rel_follow,      // read the next piece of the last engine read
  input  logic [8:0]               rel_idx,
  output logic                     rel_gnt,
  output logic                     rel_rd_valid,
  output logic [8:0]               rel_rd_idx,
  output logic [63:0]              rel_rd_data,

  // Parser read
  input  logic                     ps_req,
  input  logic [8:0]               ps_idx,
  output logic                     ps_gnt,
  output logic                     ps_rd_valid,
  output logic [63:0]              ps_rd_data,

  // Free list
  output logic                     alloc_valid,
  output logic [8:0]               alloc_idx,
  input  logic                     alloc_take,
  output logic [9:0]               free_count,
  input  logic                     pk_free_valid,
  input  logic [8:0]               pk_free_idx,
  input  logic                     rel_free_valid,
  input  logic [8:0]               rel_free_idx,

  // Pending NACK per piece
  input  logic                     nack_set_valid,
  input  logic [8:0]               nack_set_idx,
  input  logic                     nack_clear_valid,
  input  logic [8:0]               nack_clear_idx,
  input  logic                     ps_nack_clear_valid,
  input  logic [8:0]               ps_nack_clear_idx,
  input  logic                     nack_move_valid,
  input  logic [8:0]               nack_move_idx,
  input  logic                     nack_test_valid,     // the scheduler tests the move's piece
  input  logic [8:0]               nack_query_idx,
  output logic                     nack_query,

  // MBIST
  input  bellbird_pkg::bist_cmd_t  bist_cmd_desc [2],
  output logic [1:0]               bist_fail_desc
);

  // WALK ADDRESS
  logic [63:0] rdata [2];
  logic [8:0]  walk_addr;
  logic        walk_go;

  assign walk_desc = walk_idx[0] ? rdata[1] : rdata[0];
  assign walk_addr = walk_start ? walk_start_idx : walk_desc[26:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_data_valid <= 1'b0;
    end else begin
      walk_data_valid <= walk_go;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_go) begin
      walk_idx <= walk_addr;
    end
  end

  // CLIENT GRANTS
  // Each macro goes to the walk, then a packer write that has waited (pk_urgent), then the
  // release engine, the parser and last the packer's other accesses. A read that follows a
  // next pointer finds its macro from the pointer in the macro output, so the walk's and the
  // engine's macros are known late in the cycle. Each grant is therefore a few gates after
  // those two bits, and the walk's address is selected last, at the macro pin.
  logic       walk_macro;
  logic       rel_macro;
  logic [8:0] rel_addr;
  logic       walk_may_yield;
  logic [1:0] walk_want;
  logic [1:0] urgent_want;
  logic [1:0] rel_want;
  logic [1:0] ps_want;
  logic [1:0] pk_want;
  logic [1:0] walk_own;
  logic [1:0] rel_own;
  logic [1:0] ps_own;
  logic [1:0] pk_own;

  assign walk_macro     = walk_addr[0];
  assign rel_addr       = rel_follow ? (rel_macro ? rdata[1][26:18] : rdata[0][26:18]) : rel_idx;
  assign walk_may_yield = walk_spare & rel_req;

  // A spare walk read yields its macro to any read of the engine (a follow read, the first read
  // of a walk or the read after a refusal), unless a waiting packer write takes that macro anyway.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      walk_want[m]   = walk_en & (walk_macro == 1'(m));
      urgent_want[m] = pk_req & pk_urgent & (pk_idx[0] == 1'(m));
      rel_want[m]    = rel_req & (rel_addr[0] == 1'(m));
      ps_want[m]     = ps_req & (ps_idx[0] == 1'(m));
      pk_want[m]     = pk_req & !pk_urgent & (pk_idx[0] == 1'(m));
      walk_own[m]    = walk_want[m] & !(walk_may_yield & rel_want[m] & !urgent_want[m]);
      rel_own[m]     = rel_want[m] & !walk_own[m] & !urgent_want[m];
      ps_own[m]      = ps_want[m] & !walk_own[m] & !urgent_want[m] & !rel_want[m];
      pk_own[m]      = (urgent_want[m] & !walk_own[m])
                       | (pk_want[m] & !walk_own[m] & !rel_want[m] & !ps_want[m]);
    end
  end

  assign walk_go = |walk_own;
  assign rel_gnt = |rel_own;
  assign ps_gnt  = |ps_own;
  assign pk_gnt  = |pk_own;

  // MACRO PINS
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][7:0]  client_addr;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_ce[m] = walk_own[m] | rel_own[m] | ps_own[m] | pk_own[m];
      ram_we[m] = pk_own[m] & pk_we;
      if (rel_want[m] && !urgent_want[m]) begin
        client_addr[m] = rel_addr[8:1];
      end else if (ps_want[m] && !urgent_want[m]) begin
        client_addr[m] = ps_idx[8:1];
      end else begin
        client_addr[m] = pk_idx[8:1];
      end
      ram_addr[m] = walk_own[m] ? walk_addr[8:1] : client_addr[m];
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
  logic       rel_read;
  logic [8:0] rel_last;
  logic       ps_read;
  logic       ps_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_read      <= 1'b0;
      rel_read     <= 1'b0;
      ps_read      <= 1'b0;
      pk_rd_valid  <= 1'b0;
      rel_rd_valid <= 1'b0;
      ps_rd_valid  <= 1'b0;
    end else begin
      pk_read      <= pk_gnt & !pk_we;
      rel_read     <= rel_gnt;
      ps_read      <= ps_gnt;
      pk_rd_valid  <= pk_read;
      rel_rd_valid <= rel_read;
      ps_rd_valid  <= ps_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_gnt) begin
      pk_macro <= pk_idx[0];
    end
    if (rel_gnt) begin
      rel_macro <= rel_addr[0];
      rel_last  <= rel_addr;
    end
    if (ps_gnt) begin
      ps_macro <= ps_idx[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pk_read) begin
      pk_rd_data <= pk_macro ? rdata[1] : rdata[0];
    end
    if (rel_read) begin
      rel_rd_data <= rel_macro ? rdata[1] : rdata[0];
      rel_rd_idx  <= rel_last;
    end
    if (ps_read) begin
      ps_rd_data <= ps_macro ? rdata[1] : rdata[0];
    end
  end

  // FREE LIST
  // A packer free is registered once before it reaches the map.
  logic         pk_free_q;
  logic [8:0]   pk_free_idx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_free_q <= 1'b0;
    end else begin
      pk_free_q <= pk_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    pk_free_idx_q <= pk_free_idx;
  end

  // Sixteen groups of 32 blocks. The first group with a free block is registered one-hot,
  // and the next cycle takes the lowest free block of that group. A group emptied by the
  // take just before gives one idle cycle.
  logic [511:0] free_map;
  logic [511:0] take_mask;
  logic [15:0]  group_free;
  logic [15:0]  scan_group;
  logic         scan_ok;
  logic [31:0]  scan_word;
  logic [31:0]  scan_pick;
  logic         scan_hit;
  logic [3:0]   group_code;
  logic [4:0]   pick_code;
  logic         take_new;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[32 * g +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ok    <= 1'b0;
      scan_group <= 16'd0;
    end else begin
      scan_ok    <= |group_free;
      scan_group <= group_free & (~group_free + 16'd1);
    end
  end

  always_comb begin
    scan_word  = 32'd0;
    group_code = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (scan_group[g]) begin
        scan_word  = scan_word | free_map[32 * g +: 32];
        group_code = group_code | 4'(g);
      end
    end
  end

  assign scan_pick = scan_word & (~scan_word + 32'd1);
  assign scan_hit  = |scan_word;
  assign take_new  = scan_ok & scan_hit & (!alloc_valid | alloc_take);

  always_comb begin
    pick_code = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (scan_pick[b]) begin
        pick_code = pick_code | 5'(b);
      end
    end
    for (int g = 0; g < 16; g++) begin
      take_mask[32 * g +: 32] = (take_new && scan_group[g]) ? scan_pick : 32'd0;
    end
  end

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
      alloc_idx <= {group_code, pick_code};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= free_map & ~take_mask;
      if (pk_free_q) begin
        free_map[pk_free_idx_q] <= 1'b1;
      end
      if (rel_free_valid) begin
        free_map[rel_free_idx] <= 1'b1;
      end
    end
  end

  // Free blocks, counting the one held ready for the packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'd512;
    end else begin
      free_count <= free_count + 10'(pk_free_q) + 10'(rel_free_valid) - 10'(alloc_take);
    end
  end

  // PENDING NACK FLAGS
  // Updates are registered once before they reach the map. A freed piece loses its flag,
  // so a reused block never inherits one. Later slots win: a free beats everything, and a
  // move beats a parser clear of the same piece in the same cycle, because the moved entry
  // then starts there alone.
  localparam logic [5:0] UPD_SETS = 6'b001001;   // the parser's set and the scheduler's move

  logic [511:0] nack_map;
  logic [5:0]       upd_valid;
  logic [5:0][8:0]  upd_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 6'd0;
    end else begin
      upd_valid <= {rel_free_valid, pk_free_valid, nack_move_valid, ps_nack_clear_valid,
                    nack_clear_valid, nack_set_valid};
    end
  end

  always_ff @(posedge clk) begin
    upd_idx <= {rel_free_idx, pk_free_idx, nack_move_idx, ps_nack_clear_idx, nack_clear_idx, nack_set_idx};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_map <= '0;
    end else begin
      for (int u = 0; u < 6; u++) begin
        if (upd_valid[u]) begin
          nack_map[upd_idx[u]] <= UPD_SETS[u];
        end
      end
    end
  end

  // Query
  // One port serves the parser's test and the scheduler's, which goes first. The flag is read
  // as it stands after every update issued before this cycle and a parser clear issued in it,
  // so that a test and the set or move that follows it act as one step against the other side.
  logic [8:0] query_idx;

  assign query_idx = nack_test_valid ? nack_move_idx : nack_query_idx;

  always_comb begin
    nack_query = nack_map[query_idx];
    for (int u = 0; u < 6; u++) begin
      if (upd_valid[u] && upd_idx[u] == query_idx) begin
        nack_query = UPD_SETS[u];
      end
    end
    if (ps_nack_clear_valid && ps_nack_clear_idx == query_idx) begin
      nack_query = 1'b0;
    end
  end

  // CHECKS
  // A parser set lands only where its test found no flag, and never shares the port's cycle
  // with a scheduler test
  a_set_fresh: assert property (@(posedge clk) disable iff (!rst_n)
    upd_valid[0] |-> !nack_map[upd_idx[0]]);
  a_one_test: assert property (@(posedge clk) disable iff (!rst_n)
    nack_set_valid |-> !nack_test_valid);

endmodule
