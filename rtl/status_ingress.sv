// Status stream input: frames each status PDU to its header's byte count and feeds the FIFO.
module status_ingress (
  input  logic        clk,              // ul_clk
  input  logic        rst_n,            // either reset, synchronized to ul_clk
  input  logic        open_ul,

  // STATUS STREAM
  input  logic        st_tvalid,
  output logic        st_tready,
  input  logic [63:0] st_tdata,
  input  logic        st_tlast,

  // FIFO WRITE SIDE
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,

  output logic        diag_framing
);

  typedef enum logic [2:0] {
    DISCARD,    // up to st_tlast after a reset
    HEADER,
    PAYLOAD,
    PAD,        // zero words up to the header's count
    CUT         // words past the header's count, up to st_tlast
  } frame_state_t;

  frame_state_t state_q;
  logic [2:0]   wake_q;
  logic         awake;
  logic         accepting;
  logic         take;
  logic         padding;
  logic [13:0]  header_words;
  logic [13:0]  words;
  logic [13:0]  words_q;
  logic         framing_q;

  // WAKE-UP DELAY
  // The port stays closed for 4 cycles after reset, so that the core side of the FIFO has left its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= '0;
    end else if (!awake) begin
      wake_q <= wake_q + 3'd1;
    end
  end

  assign awake = wake_q == 3'd4;

  // HANDSHAKES
  // The synchronized reset closes the port at once, a cycle before the registers take it.
  assign accepting = rst_n && open_ul && awake;

  always_comb begin
    st_tready = 1'b0;
    if (accepting) begin
      unique case (state_q)
        DISCARD, CUT:    st_tready = 1'b1;
        HEADER, PAYLOAD: st_tready = wr_ready;
        default:         st_tready = 1'b0;
      endcase
    end
  end

  assign take = st_tvalid && st_tready;
  assign padding = state_q == PAD && accepting;
  assign wr_valid = padding || (st_tvalid && accepting && (state_q == HEADER || state_q == PAYLOAD));
  assign wr_data = state_q == PAD ? 64'd0 : st_tdata;

  // WORD COUNT
  // A header of N bytes is followed by ceil(N/8) words.
  assign header_words = {1'b0, st_tdata[23:11]} + 14'(st_tdata[10:8] != 3'd0);

  always_comb begin
    if (state_q == HEADER) begin
      words = header_words;
    end else begin
      words = words_q - 14'd1;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      words_q <= '0;
      framing_q <= 1'b0;
    end else begin
      unique case (state_q)
        DISCARD: begin
          if (take && st_tlast) begin
            state_q <= HEADER;
          end
        end

        HEADER, PAYLOAD: begin
          if (take) begin
            words_q <= words;
            if (st_tlast && words != '0) begin
              state_q <= PAD;
              framing_q <= 1'b1;
            end else if (st_tlast) begin
              state_q <= HEADER;
            end else if (words == '0) begin
              state_q <= CUT;
              framing_q <= 1'b1;
            end else begin
              state_q <= PAYLOAD;
            end
          end
        end

        PAD: begin
          if (padding && wr_ready) begin
            words_q <= words;
            if (words == '0) begin
              state_q <= HEADER;
            end
          end
        end

        CUT: begin
          if (take && st_tlast) begin
            state_q <= HEADER;
          end
        end

        default: begin
          state_q <= DISCARD;
        end
      endcase
    end
  end

  assign diag_framing = framing_q;

endmodule
