// Output rate against grant and SDU size, with the SDUs stored before the first grant.
`timescale 1ns/1ps

module rate_sweep_tb;

  // CLOCKS
  logic clk = 0;
  logic ul_clk = 0;
  logic tck = 0;

  initial forever #0.588 clk = ~clk;

  initial begin
    #0.77;
    forever #1.017 ul_clk = ~ul_clk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // PORTS
  logic         rst_n = 0;
  logic         ul_rst_n = 0;
  logic         trst_n = 0;
  logic         in_tvalid = 0;
  logic         in_tready;
  logic [127:0] in_tdata = 0;
  logic [15:0]  in_tkeep = 0;
  logic         in_tlast = 0;
  logic         in_credit;
  logic         gnt_valid = 0;
  logic         gnt_ready;
  logic [15:0]  gnt_bytes = 0;
  logic [31:0]  gnt_bearer = 0;
  logic [2:0]   gnt_count = 0;
  logic         out_tvalid;
  logic         out_tready = 1;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic [15:0]  out_tuser;
  logic         st_tvalid = 0;
  logic         st_tready;
  logic [63:0]  st_tdata = 0;
  logic         st_tlast = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  bellbird dut (.*);

  // INGRESS
  task beat(logic [127:0] data, logic [15:0] keep, logic last);
    @(negedge clk);
    in_tvalid = 1;
    in_tdata  = data;
    in_tkeep  = keep;
    in_tlast  = last;
    do @(posedge clk); while (!in_tready);
    @(negedge clk);
    in_tvalid = 0;
  endtask

  task configure(int bearer, bit sn18);
    logic [127:0] header;
    header        = '0;
    header[1:0]   = 2'd2;
    header[15:8]  = 8'(bearer);
    header[64]    = 1'b1;
    header[65]    = sn18;
    beat(header, 16'hffff, 1'b1);
  endtask

  // Blocks the sender may still fill, one for each in_credit pulse
  int credits = 0;

  always @(posedge clk) if (in_credit === 1'b1) credits++;

  task send_sdu(int bearer, int length);
    logic [127:0] header;
    int           beats;
    wait (credits >= (length + 31) / 32);
    credits -= (length + 31) / 32;
    header        = '0;
    header[15:8]  = 8'(bearer);
    header[31:16] = 16'(length);
    header[47:32] = 16'(length);
    beats         = (length + 15) / 16;
    beat(header, 16'hffff, 1'b0);
    for (int i = 0; i < beats; i++) begin
      logic [15:0] keep;
      keep = (i == beats - 1 && length % 16 != 0) ? 16'((1 << (length % 16)) - 1) : 16'hffff;
      beat({4{32'(i * 7 + bearer)}}, keep, i == beats - 1);
    end
  endtask

  // OUTPUT GAPS
  // Idle cycles before each beat, by what the beat starts: a grant, another bearer's PDU, another
  // PDU of the same bearer, or nothing (a beat inside a PDU).
  localparam int GRANT   = 0;
  localparam int BEARER  = 1;
  localparam int PDU     = 2;
  localparam int INSIDE  = 3;

  longint cycle = 0;
  longint first_beat = -1;
  longint last_beat = -1;
  int     beats = 0;
  int     empty = 0;
  int     gap_max[4];
  int     gap_sum[4];
  int     gap_count[4];
  logic   last_end = 0;
  logic [7:0] last_bearer = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    foreach (gap_max[k]) begin
      gap_max[k]   = 0;
      gap_sum[k]   = 0;
      gap_count[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (out_tvalid && out_tready) begin
      if (first_beat >= 0 && out_tkeep != 16'd0) begin
        int kind;
        int gap;
        gap  = int'(cycle - last_beat - 1);
        kind = !out_tuser[9] ? INSIDE : last_end ? GRANT : (last_bearer != out_tuser[7:0]) ? BEARER : PDU;
        if (gap > gap_max[kind]) gap_max[kind] = gap;
        gap_sum[kind]   += gap;
        gap_count[kind] += 1;
      end
      if (first_beat < 0) first_beat = cycle;
      if (out_tkeep == 16'd0) empty++;
      last_beat   = cycle;
      last_end    = out_tuser[8];
      last_bearer = out_tuser[7:0];
      beats++;
    end
  end

  function string gap_text(int kind);
    return $sformatf("%0d/%0.2f", gap_max[kind], gap_count[kind] ? real'(gap_sum[kind]) / gap_count[kind] : 0.0);
  endfunction

  // RUN
  // +sdu and +sdus set the stored SDUs, spread round robin over +bearers (1 to 4, from bearer 10),
  // and +grant the budget of every grant, which names all of them. With +alternate each grant names
  // one bearer, the next in turn. Grants follow until the stored bytes are sent.
  int sdu_length;
  int sdu_count;
  int bearers;
  int grant_bytes;
  int alternate;
  int grants;

  initial begin
    if (!$value$plusargs("sdu=%d", sdu_length)) sdu_length = 1024;
    if (!$value$plusargs("sdus=%d", sdu_count)) sdu_count = 14;
    if (!$value$plusargs("bearers=%d", bearers)) bearers = 1;
    if (!$value$plusargs("grant=%d", grant_bytes)) grant_bytes = 4096;
    alternate = $test$plusargs("alternate");

    repeat (5) @(posedge clk);
    rst_n    = 1;
    ul_rst_n = 1;
    trst_n   = 1;
    wait (gnt_ready === 1'b1);
    for (int b = 0; b < bearers; b++) configure(10 + b, 1'b0);
    for (int i = 0; i < sdu_count; i++) send_sdu(10 + i % bearers, sdu_length);
    repeat (400) @(posedge clk);

    @(negedge clk);
    gnt_valid  = 1;
    gnt_bytes  = 16'(grant_bytes);
    gnt_count  = alternate ? 3'd1 : 3'(bearers);
    gnt_bearer = {8'd13, 8'd12, 8'd11, 8'd10};
    grants     = 0;
    while (grants * (grant_bytes - 64) < sdu_count * sdu_length) begin
      do @(posedge clk); while (!gnt_ready);
      grants++;
      @(negedge clk);
      if (alternate) gnt_bearer = {24'd0, 8'(10 + grants % bearers)};
    end
    gnt_valid = 0;
    repeat (300) @(posedge clk);

    $display("RATE sdu %0d x %0d, bearers %0d, grant %0d%s: %0d grants, %0d beats (%0d empty) in %0d cycles, %0d per kilocycle",
             sdu_length, sdu_count, bearers, grant_bytes, alternate ? " alternate" : "", grants, beats, empty,
             last_beat - first_beat + 1, 1000 * (beats - empty) / (last_beat - first_beat + 1));
    $display("GAPS max/mean idle cycles before a grant %s, a bearer change %s, a PDU %s, a beat inside a PDU %s",
             gap_text(GRANT), gap_text(BEARER), gap_text(PDU), gap_text(INSIDE));
    $finish;
  end

endmodule
