module bellbird (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire q0;

 SDFHx1_ASAP7_75t_R c0_s0 (clk, scan_in[0], scan_en, scan_in[0], q0);
 assign scan_out[0] = q0;
endmodule
