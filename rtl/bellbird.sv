// Bellbird-RLC: 5G NR RLC AM transmit segmentation and ARQ for 256 bearers.
module bellbird #(
  parameter int BUILDERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ul_clk,
  input  logic         ul_rst_n,

  // Ingress
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  output logic         in_credit,

  // Grant
  input  logic         gnt_valid,
  output logic         gnt_ready,
  input  logic [15:0]  gnt_bytes,
  input  logic [31:0]  gnt_bearer,
  input  logic [2:0]   gnt_count,

  // Output
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [15:0]  out_tuser,

  // Status stream
  input  logic         st_tvalid,
  output logic         st_tready,
  input  logic [63:0]  st_tdata,
  input  logic         st_tlast,

  // Test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import bellbird_pkg::*;

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // MBIST
  bist_cmd_t  bist_cmd [10];
  logic [9:0] bist_fail;
  logic       mbist_lock;
  logic       mbist_start_req;
  logic       mbist_enable;
  logic       mbist_start_ack;
  logic       mbist_done;
  logic       mbist_running;
  logic [9:0] mbist_fail;
  logic       clk_switch_req;
  logic       clk_switch_done;

  mbist_ctrl u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_req       (mbist_start_req),
    .tap_enable      (mbist_enable),
    .start_ack       (mbist_start_ack),
    .done            (mbist_done),
    .running         (mbist_running),
    .fail            (mbist_fail),
    .mbist_lock      (mbist_lock),
    .bist_cmd        (bist_cmd),
    .bist_fail       (bist_fail),
    .clk_switch_req  (clk_switch_req),
    .clk_switch_done (clk_switch_done)
  );

  // DIAGNOSTIC FLAGS
  logic diag_ingress_reject;
  logic diag_framing;
  logic diag_status_malformed;
  logic diag_status_stale;
  logic diag_retx_full;

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .mbist_start_req (mbist_start_req),
    .mbist_enable    (mbist_enable),
    .mbist_start_ack (mbist_start_ack),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail),
    .diag_flags      ({diag_retx_full, diag_status_stale, diag_status_malformed,
                       diag_framing, diag_ingress_reject})
  );

  // BEARER STATE
  logic                 sweep_done;
  logic [255:0]         any_pending;
  logic [255:0][1:0]    pdu_least;
  logic                 st_rd_valid;
  logic [7:0]           st_rd_bearer;
  logic [127:0]         st_row;
  logic [31:0]          st_cfg;
  logic [bellbird_pkg::HOLD_SLOTS-1:0]      hold_valid;
  logic [bellbird_pkg::HOLD_SLOTS-1:0][7:0] hold_bearer;
  logic                 grant_opening;
  logic                 flags_settling;
  logic [3:0]           op_valid;
  logic [3:0]           op_ready;
  logic [3:0][2:0]      op_code;
  logic [3:0][7:0]      op_bearer;
  logic [3:0][127:0]    op_arg;
  logic [3:0][17:0]     op_aux;
  logic [3:0][3:0]      op_flags;
  logic [3:0][31:0]     op_cfg;
  logic [3:0]           op_resp_valid;
  logic                 op_resp_ok;
  logic [127:0]         op_resp_row;
  logic [31:0]          op_resp_cfg;

  bearer_state u_state (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sweep_done       (sweep_done),
    .sch_rd_valid     (st_rd_valid),
    .sch_rd_bearer    (st_rd_bearer),
    .sch_row          (st_row),
    .sch_cfg          (st_cfg),
    .hold_valid       (hold_valid),
    .hold_bearer      (hold_bearer),
    .grant_opening    (grant_opening),
    .flags_settling   (flags_settling),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_code          (op_code),
    .op_bearer        (op_bearer),
    .op_arg           (op_arg),
    .op_aux           (op_aux),
    .op_flags         (op_flags),
    .op_cfg           (op_cfg),
    .resp_valid       (op_resp_valid),
    .resp_ok          (op_resp_ok),
    .resp_row         (op_resp_row),
    .resp_cfg         (op_resp_cfg),
    .any_pending      (any_pending),
    .pdu_least        (pdu_least),
    .bist_cmd_state   (bist_cmd[6]),
    .bist_fail_state  (bist_fail[6]),
    .bist_cmd_config  (bist_cmd[7]),
    .bist_fail_config (bist_fail[7])
  );

  // DESCRIPTOR POOL
  logic                 walk_en;
  logic                 walk_start;
  logic                 walk_spare;
  logic [8:0]           walk_start_idx;
  logic                 walk_data_valid;
  logic [8:0]           walk_idx;
  logic [63:0]          walk_desc;
  logic                 pk_pool_req;
  logic                 pk_urgent;
  logic                 pk_pool_we;
  logic [8:0]           pk_pool_idx;
  logic [63:0]          pk_pool_wdata;
  logic                 pk_pool_gnt;
  logic                 pk_pool_rd_valid;
  logic [63:0]          pk_pool_rd_data;
  logic                 rel_pool_req;
  logic                 rel_pool_follow;
  logic [8:0]           rel_pool_idx;
  logic                 rel_pool_gnt;
  logic                 rel_pool_rd_valid;
  logic [8:0]           rel_pool_rd_idx;
  logic [63:0]          rel_pool_rd_data;
  logic                 ps_pool_req;
  logic [8:0]           ps_pool_idx;
  logic                 ps_pool_gnt;
  logic                 ps_pool_rd_valid;
  logic [63:0]          ps_pool_rd_data;
  logic                 block_valid;
  logic [8:0]           block_idx;
  logic                 block_take;
  logic [9:0]           free_count;
  logic                 pk_block_free;
  logic [8:0]           pk_block_free_idx;
  logic                 rel_block_free;
  logic [8:0]           rel_block_free_idx;
  logic                 nack_set_valid;
  logic [8:0]           nack_set_idx;
  logic                 sch_nack_clear;
  logic [8:0]           sch_nack_clear_idx;
  logic                 ps_nack_clear;
  logic [8:0]           ps_nack_clear_idx;
  logic                 ps_nack_keep;
  logic                 nack_move_valid;
  logic [8:0]           nack_move_idx;
  logic                 nack_test_valid;
  logic [8:0]           nack_query_idx;
  logic                 nack_query;
  bist_cmd_t            bist_cmd_desc [2];

  assign bist_cmd_desc[0] = bist_cmd[4];
  assign bist_cmd_desc[1] = bist_cmd[5];

  descriptor_pool u_pool (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .walk_en             (walk_en),
    .walk_start          (walk_start),
    .walk_spare          (walk_spare),
    .walk_start_idx      (walk_start_idx),
    .walk_data_valid     (walk_data_valid),
    .walk_idx            (walk_idx),
    .walk_desc           (walk_desc),
    .pk_req              (pk_pool_req),
    .pk_urgent           (pk_urgent),
    .pk_we               (pk_pool_we),
    .pk_idx              (pk_pool_idx),
    .pk_wdata            (pk_pool_wdata),
    .pk_gnt              (pk_pool_gnt),
    .pk_rd_valid         (pk_pool_rd_valid),
    .pk_rd_data          (pk_pool_rd_data),
    .rel_req             (rel_pool_req),
    .rel_follow          (rel_pool_follow),
    .rel_idx             (rel_pool_idx),
    .rel_gnt             (rel_pool_gnt),
    .rel_rd_valid        (rel_pool_rd_valid),
    .rel_rd_idx          (rel_pool_rd_idx),
    .rel_rd_data         (rel_pool_rd_data),
    .ps_req              (ps_pool_req),
    .ps_idx              (ps_pool_idx),
    .ps_gnt              (ps_pool_gnt),
    .ps_rd_valid         (ps_pool_rd_valid),
    .ps_rd_data          (ps_pool_rd_data),
    .alloc_valid         (block_valid),
    .alloc_idx           (block_idx),
    .alloc_take          (block_take),
    .free_count          (free_count),
    .pk_free_valid       (pk_block_free),
    .pk_free_idx         (pk_block_free_idx),
    .rel_free_valid      (rel_block_free),
    .rel_free_idx        (rel_block_free_idx),
    .nack_set_valid      (nack_set_valid),
    .nack_set_idx        (nack_set_idx),
    .nack_clear_valid    (sch_nack_clear),
    .nack_clear_idx      (sch_nack_clear_idx),
    .ps_nack_clear_valid (ps_nack_clear && !ps_nack_keep),
    .ps_nack_clear_idx   (ps_nack_clear_idx),
    .nack_move_valid     (nack_move_valid),
    .nack_move_idx       (nack_move_idx),
    .nack_test_valid     (nack_test_valid),
    .nack_query_idx      (nack_query_idx),
    .nack_query          (nack_query),
    .bist_cmd_desc       (bist_cmd_desc),
    .bist_fail_desc      (bist_fail[5:4])
  );

  // RETRANSMISSION LIST
  logic                 rx_rd_valid;
  logic [7:0]           rx_rd_idx;
  logic                 rx_rd_done;
  logic [63:0]          rx_rd_data;
  logic [2:0]           rx_op_valid;
  logic [2:0]           rx_op_ready;
  logic [2:0][1:0]      rx_op_code;
  logic [2:0][7:0]      rx_op_idx;
  logic [2:0][63:0]     rx_op_data;
  logic [2:0]           rx_resp_valid;
  logic [63:0]          rx_resp_data;
  logic                 entry_valid;
  logic [7:0]           entry_idx;
  logic                 entry_take;
  logic                 list_full;
  logic                 sch_entry_free;
  logic [7:0]           sch_entry_free_idx;
  logic                 status_busy;
  logic [7:0]           status_bearer;
  logic                 pk_entry_free;
  logic [7:0]           pk_entry_free_idx;
  logic                 ps_entry_free;
  logic [7:0]           ps_entry_free_idx;

  retx_list u_retx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sch_rd_valid  (rx_rd_valid),
    .sch_rd_idx    (rx_rd_idx),
    .sch_rd_done   (rx_rd_done),
    .sch_rd_data   (rx_rd_data),
    .op_valid      (rx_op_valid),
    .op_ready      (rx_op_ready),
    .op_code       (rx_op_code),
    .op_idx        (rx_op_idx),
    .op_data       (rx_op_data),
    .resp_valid    (rx_resp_valid),
    .resp_data     (rx_resp_data),
    .alloc_valid   (entry_valid),
    .alloc_idx     (entry_idx),
    .alloc_take    (entry_take),
    .list_full     (list_full),
    .sch_free_valid(sch_entry_free),
    .sch_free_idx  (sch_entry_free_idx),
    .pk_free_valid (pk_entry_free),
    .pk_free_idx   (pk_entry_free_idx),
    .ps_free_valid (ps_entry_free),
    .ps_free_idx   (ps_entry_free_idx),
    .bist_cmd      (bist_cmd[8]),
    .bist_fail     (bist_fail[8])
  );

  // GRANT SCHEDULER
  logic        plan_valid;
  logic        plan_ready;
  beat_plan_t  plan;
  logic        status_purge;

  assign op_code[0]    = 3'd2;
  assign op_cfg[0]     = 32'd0;
  assign rx_op_code[0] = 2'd3;

  grant_scheduler u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sweep_done       (sweep_done),
    .mbist_lock       (mbist_lock),
    .status_purge     (status_purge),
    .grant_opening    (grant_opening),
    .flags_settling   (flags_settling),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gnt_ready),
    .gnt_bytes        (gnt_bytes),
    .gnt_bearer       (gnt_bearer),
    .gnt_count        (gnt_count),
    .pending          (any_pending),
    .pdu_least        (pdu_least),
    .st_rd_valid      (st_rd_valid),
    .st_rd_bearer     (st_rd_bearer),
    .st_row           (st_row),
    .st_cfg           (st_cfg),
    .hold_valid       (hold_valid),
    .hold_bearer      (hold_bearer),
    .st_op_valid      (op_valid[0]),
    .st_op_ready      (op_ready[0]),
    .st_op_bearer     (op_bearer[0]),
    .st_op_arg        (op_arg[0]),
    .st_op_aux        (op_aux[0]),
    .st_op_flags      (op_flags[0]),
    .st_resp_valid    (op_resp_valid[0]),
    .rx_rd_valid      (rx_rd_valid),
    .rx_rd_idx        (rx_rd_idx),
    .rx_rd_done       (rx_rd_done),
    .rx_rd_data       (rx_rd_data),
    .rx_op_valid      (rx_op_valid[0]),
    .rx_op_ready      (rx_op_ready[0]),
    .rx_op_data       (rx_op_data[0]),
    .rx_op_idx        (rx_op_idx[0]),
    .rx_resp_valid    (rx_resp_valid[0]),
    .rx_free_valid    (sch_entry_free),
    .rx_free_idx      (sch_entry_free_idx),
    .walk_en          (walk_en),
    .walk_start       (walk_start),
    .walk_spare       (walk_spare),
    .walk_start_idx   (walk_start_idx),
    .walk_data_valid  (walk_data_valid),
    .walk_idx         (walk_idx),
    .walk_desc        (walk_desc),
    .nack_clear_valid (sch_nack_clear),
    .nack_clear_idx   (sch_nack_clear_idx),
    .nack_move_valid  (nack_move_valid),
    .nack_move_idx    (nack_move_idx),
    .nack_test_valid  (nack_test_valid),
    .nack_query       (nack_query),
    .status_busy      (status_busy),
    .status_bearer    (status_bearer),
    .drop_valid       (ps_nack_clear),
    .drop_idx         (ps_nack_clear_idx),
    .drop_keep        (ps_nack_keep),
    .plan_valid       (plan_valid),
    .plan_ready       (plan_ready),
    .plan             (plan)
  );

  // INGRESS PACKER
  logic         wr_valid;
  logic         wr_ready;
  logic [9:0]   wr_beat;
  logic [127:0] wr_data;
  logic         wr_done;
  logic [9:0]   wr_done_beat;
  logic         config_lock;
  logic         link_lock;
  logic [7:0]   config_bearer;
  logic [7:0]   link_bearer;
  logic         release_busy;
  logic [7:0]   release_bearer;

  assign op_flags[1]   = 4'd0;
  assign rx_op_code[2] = 2'd0;
  assign rx_op_data[2] = 64'd0;

  ingress_packer u_packer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .mbist_lock          (mbist_lock),
    .in_tvalid           (in_tvalid),
    .in_tready           (in_tready),
    .in_tdata            (in_tdata),
    .in_tlast            (in_tlast),
    .in_credit           (in_credit),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_beat             (wr_beat),
    .wr_data             (wr_data),
    .wr_done             (wr_done),
    .wr_done_beat        (wr_done_beat),
    .op_valid            (op_valid[1]),
    .op_ready            (op_ready[1]),
    .op_code             (op_code[1]),
    .op_bearer           (op_bearer[1]),
    .op_arg              (op_arg[1]),
    .op_aux              (op_aux[1]),
    .op_cfg              (op_cfg[1]),
    .resp_valid          (op_resp_valid[1]),
    .resp_ok             (op_resp_ok),
    .resp_row            (op_resp_row),
    .resp_cfg            (op_resp_cfg),
    .pool_req            (pk_pool_req),
    .pool_we             (pk_pool_we),
    .pool_idx            (pk_pool_idx),
    .pool_wdata          (pk_pool_wdata),
    .pool_gnt            (pk_pool_gnt),
    .pool_urgent         (pk_urgent),
    .pool_rd_valid       (pk_pool_rd_valid),
    .pool_rd_data        (pk_pool_rd_data),
    .alloc_valid         (block_valid),
    .alloc_idx           (block_idx),
    .alloc_take          (block_take),
    .free_count          (free_count),
    .free_valid          (pk_block_free),
    .free_idx            (pk_block_free_idx),
    .rx_op_valid         (rx_op_valid[2]),
    .rx_op_ready         (rx_op_ready[2]),
    .rx_op_idx           (rx_op_idx[2]),
    .rx_resp_valid       (rx_resp_valid[2]),
    .rx_resp_data        (rx_resp_data),
    .rx_free_valid       (pk_entry_free),
    .rx_free_idx         (pk_entry_free_idx),
    .config_lock         (config_lock),
    .link_lock           (link_lock),
    .config_bearer       (config_bearer),
    .link_bearer         (link_bearer),
    .status_busy         (status_busy),
    .release_busy        (release_busy),
    .release_bearer      (release_bearer),
    .status_bearer       (status_bearer),
    .diag_ingress_reject (diag_ingress_reject)
  );

  // STATUS PATH
  logic        ul_wr_rst_n;
  logic        ul_open;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [63:0] fifo_wr_data;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        fifo_flush;

  status_ingress u_status_in (
    .clk          (ul_clk),
    .rst_n        (ul_wr_rst_n),
    .open_ul      (ul_open),
    .st_tvalid    (st_tvalid),
    .st_tready    (st_tready),
    .st_tdata     (st_tdata),
    .st_tlast     (st_tlast),
    .wr_valid     (fifo_wr_valid),
    .wr_ready     (fifo_wr_ready),
    .wr_data      (fifo_wr_data),
    .diag_framing (diag_framing)
  );

  status_fifo #(.BIST_STAGES(3)) u_status_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ul_clk          (ul_clk),
    .rst_n_pin       (rst_n),
    .ul_rst_n_pin    (ul_rst_n),
    .test_mode       (test_mode),
    .wr_rst_n        (ul_wr_rst_n),
    .sweep_done      (sweep_done),
    .mbist_lock      (mbist_lock),
    .wr_open         (ul_open),
    .wr_valid        (fifo_wr_valid),
    .wr_ready        (fifo_wr_ready),
    .wr_data         (fifo_wr_data),
    .rd_valid        (fifo_valid),
    .rd_ready        (fifo_ready),
    .rd_data         (fifo_data),
    .rd_flush        (fifo_flush),
    .clk_switch_req  (clk_switch_req),
    .clk_switch_done (clk_switch_done),
    .bist_cmd        (bist_cmd[9]),
    .bist_fail       (bist_fail[9])
  );

  logic        release_valid;
  logic        release_ready;
  logic [17:0] release_ack;
  logic        release_sn18;
  logic        release_pending;

  assign op_aux[2]   = 18'd0;
  assign op_cfg[2]   = 32'd0;

  status_parser u_parser (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .fifo_valid            (fifo_valid),
    .fifo_ready            (fifo_ready),
    .fifo_data             (fifo_data),
    .fifo_flush            (fifo_flush),
    .op_valid              (op_valid[2]),
    .op_ready              (op_ready[2]),
    .op_code               (op_code[2]),
    .op_bearer             (op_bearer[2]),
    .op_arg                (op_arg[2]),
    .op_flags              (op_flags[2]),
    .resp_valid            (op_resp_valid[2]),
    .resp_ok               (op_resp_ok),
    .resp_row              (op_resp_row),
    .resp_cfg              (op_resp_cfg),
    .pool_req              (ps_pool_req),
    .pool_idx              (ps_pool_idx),
    .pool_gnt              (ps_pool_gnt),
    .pool_rd_valid         (ps_pool_rd_valid),
    .pool_rd_data          (ps_pool_rd_data),
    .nack_set_valid        (nack_set_valid),
    .nack_set_idx          (nack_set_idx),
    .nack_clear_valid      (ps_nack_clear),
    .nack_clear_idx        (ps_nack_clear_idx),
    .nack_query_idx        (nack_query_idx),
    .nack_query            (nack_query),
    .nack_query_busy       (nack_test_valid),
    .rx_op_valid           (rx_op_valid[1]),
    .rx_op_ready           (rx_op_ready[1]),
    .rx_op_code            (rx_op_code[1]),
    .rx_op_idx             (rx_op_idx[1]),
    .rx_op_data            (rx_op_data[1]),
    .rx_resp_valid         (rx_resp_valid[1]),
    .rx_resp_data          (rx_resp_data),
    .rx_alloc_valid        (entry_valid),
    .rx_alloc_idx          (entry_idx),
    .rx_alloc_take         (entry_take),
    .rx_list_full          (list_full),
    .rx_free_valid         (ps_entry_free),
    .rx_free_idx           (ps_entry_free_idx),
    .release_valid         (release_valid),
    .release_ready         (release_ready),
    .release_ack           (release_ack),
    .release_sn18          (release_sn18),
    .release_pending       (release_pending),
    .status_busy           (status_busy),
    .status_bearer         (status_bearer),
    .status_purge          (status_purge),
    .config_lock           (config_lock),
    .config_bearer         (config_bearer),
    .diag_status_malformed (diag_status_malformed),
    .diag_status_stale     (diag_status_stale),
    .diag_retx_full        (diag_retx_full)
  );

  // RELEASE ENGINE
  logic release_engine_busy;

  assign op_cfg[3] = 32'd0;

  release_engine u_release (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (release_valid),
    .req_ready      (release_ready),
    .req_bearer     (status_bearer),
    .req_ack        (release_ack),
    .req_sn18       (release_sn18),
    .match_bearer   (status_bearer),
    .pending_match  (release_pending),
    .busy           (release_engine_busy),
    .op_valid       (op_valid[3]),
    .op_ready       (op_ready[3]),
    .op_code        (op_code[3]),
    .op_bearer      (op_bearer[3]),
    .op_arg         (op_arg[3]),
    .op_flags       (op_flags[3]),
    .op_aux         (op_aux[3]),
    .resp_valid     (op_resp_valid[3]),
    .resp_ok        (op_resp_ok),
    .resp_row       (op_resp_row),
    .pool_req       (rel_pool_req),
    .pool_follow    (rel_pool_follow),
    .pool_idx       (rel_pool_idx),
    .pool_gnt       (rel_pool_gnt),
    .pool_rd_valid  (rel_pool_rd_valid),
    .pool_rd_idx    (rel_pool_rd_idx),
    .pool_rd_data   (rel_pool_rd_data),
    .free_valid     (rel_block_free),
    .free_idx       (rel_block_free_idx),
    .release_busy   (release_busy),
    .release_bearer (release_bearer),
    .config_lock    (config_lock),
    .config_bearer  (config_bearer),
    .link_lock      (link_lock),
    .link_bearer    (link_bearer),
    .hold_valid     (hold_valid),
    .hold_bearer    (hold_bearer)
  );

  // PAYLOAD STORE, BUILDERS AND OUTPUT
  logic                            write_hold;
  logic [BUILDERS-1:0]             plan_take;
  logic [BUILDERS-1:0][1:0]        rd_en;
  logic [BUILDERS-1:0][1:0][9:0]   rd_beat;
  logic [BUILDERS-1:0][1:0][127:0] rd_data;
  logic [BUILDERS-1:0][1:0]        own_en;
  logic [BUILDERS-1:0][1:0][9:0]   own_beat;
  logic [BUILDERS-1:0][1:0][127:0] own_raw;
  logic [BUILDERS-1:0]             beat_valid;
  logic [BUILDERS-1:0][127:0]      beat_data;
  logic [BUILDERS-1:0][15:0]       beat_keep;
  logic [BUILDERS-1:0]             beat_last;
  logic [BUILDERS-1:0][15:0]       beat_user;
  bist_cmd_t                       bist_cmd_bank [4];

  assign bist_cmd_bank[0] = bist_cmd[0];
  assign bist_cmd_bank[1] = bist_cmd[1];
  assign bist_cmd_bank[2] = bist_cmd[2];
  assign bist_cmd_bank[3] = bist_cmd[3];

  payload_store #(.BUILDERS(BUILDERS)) u_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .wr_done_beat   (wr_done_beat),
    .rd_en          (rd_en),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .write_hold     (write_hold),
    .bist_cmd_bank  (bist_cmd_bank),
    .bist_fail_bank (bist_fail[3:0])
  );

  // Builder i forwards from the builder that took the plan before its own.
  for (genvar i = 0; i < BUILDERS; i++) begin : g_builder
    localparam int PREV = (i + BUILDERS - 1) % BUILDERS;

    pdu_builder u_builder (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .plan_take  (plan_take[i]),
      .plan       (plan),
      .rd_en      (rd_en[i]),
      .rd_beat    (rd_beat[i]),
      .rd_data    (rd_data[i]),
      .prev_en    (own_en[PREV]),
      .prev_beat  (own_beat[PREV]),
      .prev_raw   (own_raw[PREV]),
      .own_en     (own_en[i]),
      .own_beat   (own_beat[i]),
      .own_raw    (own_raw[i]),
      .beat_valid (beat_valid[i]),
      .beat_data  (beat_data[i]),
      .beat_keep  (beat_keep[i]),
      .beat_last  (beat_last[i]),
      .beat_user  (beat_user[i])
    );
  end

  output_stage #(.BUILDERS(BUILDERS)) u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .plan_valid (plan_valid),
    .plan_ready (plan_ready),
    .plan_take  (plan_take),
    .write_hold (write_hold),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser)
  );

  // CHECKS
  // No block goes back to the free list while the plan register holds a beat that reads it (U2)
  logic [8:0] plan_block0;
  logic [8:0] plan_block1;

  assign plan_block0 = plan.rd0_beat[9:1];
  assign plan_block1 = plan.rd1_beat[9:1];

  a_plan_block_live: assert property (@(posedge clk) disable iff (!rst_n)
    plan_valid && plan.rd0_en |->
      !(pk_block_free && (pk_block_free_idx == plan_block0 || (plan.rd1_en && pk_block_free_idx == plan_block1)))
      && !(rel_block_free && (rel_block_free_idx == plan_block0 || (plan.rd1_en && rel_block_free_idx == plan_block1))));

endmodule
