// Shared types of the Bellbird-RLC core.
package bellbird_pkg;

  // SIZES
  localparam int BEARERS      = 256;
  localparam int BLOCKS       = 512;
  localparam int RETX_ENTRIES = 256;
  localparam int HOLD_SLOTS   = 5;       // bearers held by the scheduler

  // ONE OUTPUT BEAT, AS PLANNED BY THE SCHEDULER
  // Output byte j is header byte j below hdr_len, else byte (shift + j - hdr_len)
  // of the 32-byte window {beat rd1, beat rd0}, and zero from nbytes on.
  typedef struct packed {
    logic        rd0_en;
    logic [9:0]  rd0_beat;     // stored beat index {block, half}
    logic        rd1_en;
    logic [9:0]  rd1_beat;
    logic [3:0]  shift;
    logic [2:0]  hdr_len;      // 0 to 5
    logic [39:0] hdr;          // header byte 0 in [7:0]
    logic [4:0]  nbytes;       // 0 to 16; 0 only on an empty grant's beat
    logic        last;         // out_tlast
    logic [15:0] user;         // out_tuser
  } beat_plan_t;

  // MBIST COMMAND TO ONE MEMORY WRAPPER
  typedef struct packed {
    logic       en;            // BIST owns the macro pins
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       bg;            // data background, copied to every bit
    logic       cmp;           // compare this read's data with bg
    logic       clear;         // clear the sticky fail flag
  } bist_cmd_t;

endpackage
