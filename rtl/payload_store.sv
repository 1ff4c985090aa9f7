// Payload banks with the packer's write buffer and the builders' read ports.
module payload_store #(
  parameter int BUILDERS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Writes from the packer
  input  logic                               wr_valid,
  output logic                               wr_ready,
  input  logic [9:0]                         wr_beat,
  input  logic [127:0]                       wr_data,
  output logic                               wr_done,
  output logic [9:0]                         wr_done_beat,

  // Builder read ports
  input  logic [BUILDERS-1:0][1:0]           rd_en,
  input  logic [BUILDERS-1:0][1:0][9:0]      rd_beat,
  output logic [BUILDERS-1:0][1:0][127:0]    rd_data,

  // Plan stream hold for a write that has waited too long
  output logic                               write_hold,

  // MBIST
  input  bellbird_pkg::bist_cmd_t            bist_cmd_bank [4],
  output logic [3:0]                         bist_fail_bank
);

  // A head write that has waited this many cycles holds the plan stream, so that a
  // cycle comes with no reads and the write lands.
  localparam int HOLD_AGE = 3;

  // BANK READS
  // Builders read in the cycle after they take a plan and plans are taken one per
  // cycle, so at most one port reads a bank in any cycle.
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_read_row;

  always_comb begin
    bank_read     = '0;
    bank_read_row = '0;
    for (int i = 0; i < BUILDERS; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (rd_en[i][p]) begin
          bank_read[rd_beat[i][p][1:0]]     = 1'b1;
          bank_read_row[rd_beat[i][p][1:0]] = rd_beat[i][p][9:2];
        end
      end
    end
  end

  // WRITE BUFFER
  // A ring of two entries; the head is the oldest write and the only one that competes
  // for its bank, so writes land in the order the packer gave them. The packer writes a
  // beat in every cycle of a packet, so each cycle that a read takes the head's bank leaves
  // one more entry full until the packet ends.
  localparam int WRITES = 2;
  localparam int SLOT   = $clog2(WRITES);

  logic [WRITES-1:0]        buffer_valid;
  logic [WRITES-1:0][9:0]   buffer_beat;
  logic [WRITES-1:0][127:0] buffer_data;
  logic [SLOT-1:0]          head;
  logic [SLOT-1:0]          tail;
  logic                     accept;
  logic [WRITES-1:0]        entry_land;
  logic                     land;
  logic [9:0]               head_beat;

  // The pointers never reach 3. Their code 3 reads the last entry, so that no select is left
  // unknown in a state the ring cannot reach, and the netlist is proven equal to the RTL from
  // any power-up.
  logic [SLOT-1:0] tail_slot;
  logic [SLOT-1:0] head_slot;

  assign tail_slot = (tail > SLOT'(WRITES - 1)) ? SLOT'(WRITES - 1) : tail;
  assign head_slot = (head > SLOT'(WRITES - 1)) ? SLOT'(WRITES - 1) : head;

  assign wr_ready  = !buffer_valid[tail_slot];
  assign accept    = wr_valid & wr_ready;
  assign head_beat = buffer_beat[head_slot];

  // Every entry looks at its bank, so that the head pointer only gates the result
  always_comb begin
    for (int k = 0; k < WRITES; k++)
      entry_land[k] = buffer_valid[k] & (head == SLOT'(k)) & !bank_read[buffer_beat[k][1:0]];
  end

  assign land = entry_land != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      head         <= '0;
      tail         <= '0;
    end else begin
      for (int k = 0; k < WRITES; k++) begin
        if (accept && tail == SLOT'(k))
          buffer_valid[k] <= 1'b1;
        else if (land && head == SLOT'(k))
          buffer_valid[k] <= 1'b0;
      end
      if (accept)
        tail <= (tail == SLOT'(WRITES - 1)) ? '0 : tail + 1'b1;
      if (land)
        head <= (head == SLOT'(WRITES - 1)) ? '0 : head + 1'b1;
    end
  end

  // The write data mux has its own copy of the head pointer, so that the bank
  // enables do not wait behind a select that fans out to 128 bits.
  logic [SLOT-1:0] data_head;
  logic [127:0]    head_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_head <= '0;
    else if (land)
      data_head <= (data_head == SLOT'(WRITES - 1)) ? '0 : data_head + 1'b1;
  end

  logic [SLOT-1:0] data_slot;

  assign data_slot = (data_head > SLOT'(WRITES - 1)) ? SLOT'(WRITES - 1) : data_head;
  assign head_data = buffer_data[data_slot];

  // Buffer clock
  logic buffer_clock_en;
  logic buffer_gclk;

  assign buffer_clock_en = accept;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (buffer_clock_en),
    .test_en (scan_en),
    .gclk    (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    buffer_beat[tail_slot] <= wr_beat;
    buffer_data[tail_slot] <= wr_data;
  end

  // Wait
  // Only the head competes for a bank, so only its wait is counted. A write behind it
  // waits for its turn, which the hold does not shorten.
  logic [2:0] head_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_wait <= 3'd0;
    else if (land || !buffer_valid[head_slot])
      head_wait <= 3'd0;
    else if (head_wait != 3'd7)
      head_wait <= head_wait + 3'd1;
  end

  assign write_hold = buffer_valid[head_slot] && head_wait >= 3'(HOLD_AGE);

  // Landed writes
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_done <= 1'b0;
    else
      wr_done <= land;
  end

  always_ff @(posedge clk) begin
    if (land)
      wr_done_beat <= head_beat;
  end

  // BANK PINS
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [127:0]      bank_rdata [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      bank_we[n] = 1'b0;
      for (int k = 0; k < WRITES; k++)
        if (entry_land[k] && buffer_beat[k][1:0] == 2'(n))
          bank_we[n] = 1'b1;
      bank_ce[n]   = bank_read[n] | bank_we[n];
      bank_addr[n] = bank_read[n] ? bank_read_row[n] : head_beat[9:2];
    end
  end

  // One MBIST stage for every 60 um from the controller at the south-west corner
  ram_256x128 #(.BIST_STAGES(1)) u_bank0 (
    .clk       (clk),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (head_data),
    .rdata     (bank_rdata[0]),
    .bist_cmd  (bist_cmd_bank[0]),
    .bist_fail (bist_fail_bank[0])
  );

  ram_256x128 #(.BIST_STAGES(2)) u_bank1 (
    .clk       (clk),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (head_data),
    .rdata     (bank_rdata[1]),
    .bist_cmd  (bist_cmd_bank[1]),
    .bist_fail (bist_fail_bank[1])
  );

  ram_256x128 #(.BIST_STAGES(2)) u_bank2 (
    .clk       (clk),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (head_data),
    .rdata     (bank_rdata[2]),
    .bist_cmd  (bist_cmd_bank[2]),
    .bist_fail (bist_fail_bank[2])
  );

  ram_256x128 #(.BIST_STAGES(3)) u_bank3 (
    .clk       (clk),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wdata     (head_data),
    .rdata     (bank_rdata[3]),
    .bist_cmd  (bist_cmd_bank[3]),
    .bist_fail (bist_fail_bank[3])
  );

  // CROSSBAR
  // The bank each port read is registered with the read, and the macro's output
  // goes through the port's mux to the builder's crossbar register unregistered.
  logic [BUILDERS-1:0][1:0][1:0] port_bank;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUILDERS; i++)
      for (int p = 0; p < 2; p++)
        if (rd_en[i][p])
          port_bank[i][p] <= rd_beat[i][p][1:0];
  end

  always_comb begin
    for (int i = 0; i < BUILDERS; i++)
      for (int p = 0; p < 2; p++)
        rd_data[i][p] = bank_rdata[port_bank[i][p]];
  end

  // CHECKS
  logic [3:0][2 * BUILDERS - 1:0] bank_readers;

  always_comb begin
    bank_readers = '0;
    for (int i = 0; i < BUILDERS; i++)
      for (int p = 0; p < 2; p++)
        bank_readers[rd_beat[i][p][1:0]][2 * i + p] = rd_en[i][p];
  end

  for (genvar n = 0; n < 4; n++) begin : g_check
    a_one_reader: assert property (@(posedge clk) disable iff (!rst_n)
      (bank_readers[n] & (bank_readers[n] - 1'b1)) == '0);
  end

endmodule
