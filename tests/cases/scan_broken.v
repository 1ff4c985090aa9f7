module bellbird (clk,
    gnt_ready,
    gnt_valid,
    in_tlast,
    in_tready,
    in_credit,
    in_tvalid,
    out_tlast,
    out_tready,
    out_tvalid,
    rst_n,
    scan_en,
    st_tlast,
    st_tready,
    st_tvalid,
    tck,
    tdi,
    tdo,
    test_mode,
    tms,
    trst_n,
    ul_clk,
    ul_rst_n,
    gnt_bearer,
    gnt_bytes,
    gnt_count,
    in_tdata,
    in_tkeep,
    out_tdata,
    out_tkeep,
    out_tuser,
    scan_in,
    scan_out,
    st_tdata);
 input clk;
 output gnt_ready;
 input gnt_valid;
 input in_tlast;
 output in_tready;
 output in_credit;
 input in_tvalid;
 output out_tlast;
 input out_tready;
 output out_tvalid;
 input rst_n;
 input scan_en;
 input st_tlast;
 output st_tready;
 input st_tvalid;
 input tck;
 input tdi;
 output tdo;
 input test_mode;
 input tms;
 input trst_n;
 input ul_clk;
 input ul_rst_n;
 input [31:0] gnt_bearer;
 input [15:0] gnt_bytes;
 input [2:0] gnt_count;
 input [127:0] in_tdata;
 input [15:0] in_tkeep;
 output [127:0] out_tdata;
 output [15:0] out_tkeep;
 output [15:0] out_tuser;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [63:0] st_tdata;

 wire zero;
 wire se_buf;
 wire gclk;
 wire scan_in_4_buf;
 wire c3_q1_inv;
 wire scan_lockup_14_0_q;
 wire c0_q0, c0_q1, c0_q2;
 wire c1_q0, c1_q1, c1_q2;
 wire c2_q0, c2_q1, c2_q2;
 wire c3_q0, c3_q1, c3_q2;
 wire c4_q0, c4_q1, c4_q2;
 wire c5_q0, c5_q1, c5_q2;
 wire c6_q0, c6_q1, c6_q2;
 wire c7_q0, c7_q1, c7_q2, c7_q1_nand;
 wire c8_q0, c8_q1, c8_q2;
 wire c9_q0, c9_q1, c9_q2;
 wire c10_q0, c10_q1, c10_q2;
 wire c11_q0, c11_q1, c11_q2;
 wire c12_q0, c12_q1, c12_q2;
 wire c13_q0, c13_q1, c13_q2;
 wire c14_q0, c14_q1, c14_q2;
 wire c15_q0, c15_q1, c15_q2;

 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 NAND2x1_ASAP7_75t_R chain7_nand (.A(c7_q1), .B(zero), .Y(c7_q1_nand));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gclk));
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[4]), .Y(scan_in_4_buf));
 INVx1_ASAP7_75t_R chain3_inverter (.A(c3_q1), .Y(c3_q1_inv));
 DLLx1_ASAP7_75t_R scan_lockup_14_0 (.CLK(clk), .D(c14_q1), .Q(scan_lockup_14_0_q));
 SDFHx1_ASAP7_75t_R c0_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
 SDFHx1_ASAP7_75t_R c0_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
 SDFHx1_ASAP7_75t_R c0_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
 SDFHx1_ASAP7_75t_R c1_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[1]), .QN(c1_q0));
 SDFHx1_ASAP7_75t_R c1_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c1_q0), .QN(c1_q1));
 SDFHx1_ASAP7_75t_R c1_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c1_q1), .QN(c1_q2));
 SDFHx1_ASAP7_75t_R c2_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
 SDFHx1_ASAP7_75t_R c2_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c2_q0), .QN(c2_q1));
 SDFHx1_ASAP7_75t_R c2_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c2_q1), .QN(c2_q2));
 SDFHx1_ASAP7_75t_R c3_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[3]), .QN(c3_q0));
 SDFHx1_ASAP7_75t_R c3_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c3_q0), .QN(c3_q1));
 SDFHx1_ASAP7_75t_R c3_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c3_q1_inv), .QN(c3_q2));
 SDFHx1_ASAP7_75t_R c4_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in_4_buf), .QN(c4_q0));
 SDFHx1_ASAP7_75t_R c4_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c4_q0), .QN(c4_q1));
 SDFHx1_ASAP7_75t_R c4_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c4_q1), .QN(c4_q2));
 SDFHx1_ASAP7_75t_R c5_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[5]), .QN(c5_q0));
 SDFHx1_ASAP7_75t_R c5_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c5_q0), .QN(c5_q1));
 SDFHx1_ASAP7_75t_R c5_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c5_q1), .QN(c5_q2));
 SDFHx1_ASAP7_75t_R c6_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(c6_q0));
 SDFHx1_ASAP7_75t_R c6_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c6_q0), .QN(c6_q1));
 SDFHx1_ASAP7_75t_R c6_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c6_q1), .QN(c6_q2));
 SDFHx1_ASAP7_75t_R c7_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[7]), .QN(c7_q0));
 SDFHx1_ASAP7_75t_R c7_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c7_q0), .QN(c7_q1));
 SDFHx1_ASAP7_75t_R c7_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c7_q1_nand), .QN(c7_q2));
 SDFHx1_ASAP7_75t_R c8_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(c8_q0));
 SDFHx1_ASAP7_75t_R c8_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c8_q0), .QN(c8_q1));
 SDFHx1_ASAP7_75t_R c8_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c8_q1), .QN(c8_q2));
 SDFHx1_ASAP7_75t_R c9_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[9]), .QN(c9_q0));
 SDFHx1_ASAP7_75t_R c9_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c9_q0), .QN(c9_q1));
 SDFHx1_ASAP7_75t_R c9_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c9_q1), .QN(c9_q2));
 SDFHx1_ASAP7_75t_R c10_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(c10_q0));
 SDFHx1_ASAP7_75t_R c10_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c10_q0), .QN(c10_q1));
 SDFHx1_ASAP7_75t_R c10_s2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c10_q1), .QN(c10_q2));
 SDFHx1_ASAP7_75t_R c11_s0 (.CLK(clk), .D(zero), .SE(zero), .SI(scan_in[11]), .QN(c11_q0));
 SDFHx1_ASAP7_75t_R c11_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c11_q0), .QN(c11_q1));
 SDFHx1_ASAP7_75t_R c11_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c11_q1), .QN(c11_q2));
 SDFHx1_ASAP7_75t_R c12_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(c12_q0));
 SDFHx1_ASAP7_75t_R c12_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c12_q0), .QN(c12_q1));
 SDFHx1_ASAP7_75t_R c12_s2 (.CLK(ul_clk), .D(zero), .SE(scan_en), .SI(c12_q1), .QN(c12_q2));
 SDFHx1_ASAP7_75t_R c13_s0 (.CLK(clk), .D(zero), .SE(se_buf), .SI(scan_in[13]), .QN(c13_q0));
 SDFHx1_ASAP7_75t_R c13_s1 (.CLK(clk), .D(zero), .SE(se_buf), .SI(), .QN(c13_q1));
 SDFHx1_ASAP7_75t_R c13_s2 (.CLK(clk), .D(zero), .SE(se_buf), .SI(c13_q1), .QN(c13_q2));
 SDFHx1_ASAP7_75t_R c14_s0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(c14_q0));
 SDFHx1_ASAP7_75t_R c14_s1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c14_q0), .QN(c14_q1));
 SDFHx1_ASAP7_75t_R c14_s2 (.CLK(ul_clk), .D(zero), .SE(scan_en), .SI(scan_lockup_14_0_q), .QN(c14_q2));
 SDFHx1_ASAP7_75t_R c15_s0 (.CLK(gclk), .D(zero), .SE(se_buf), .SI(scan_in[15]), .QN(c15_q0));
 SDFHx1_ASAP7_75t_R c15_s1 (.CLK(gclk), .D(zero), .SE(se_buf), .SI(c15_q0), .QN(c15_q1));
 SDFHx1_ASAP7_75t_R c15_s2 (.CLK(gclk), .D(zero), .SE(se_buf), .SI(c15_q1), .QN(c15_q2));

 assign scan_out[0] = c0_q2;
 assign scan_out[1] = c1_q2;
 assign scan_out[2] = c2_q2;
 assign scan_out[3] = c3_q2;
 assign scan_out[4] = c4_q2;
 assign scan_out[5] = c5_q2;
 assign scan_out[6] = c6_q2;
 assign scan_out[7] = c7_q2;
 assign scan_out[8] = c8_q2;
 assign scan_out[9] = c10_q2;
 assign scan_out[10] = c9_q2;
 assign scan_out[11] = c11_q2;
 assign scan_out[12] = c12_q2;
 assign scan_out[13] = c13_q2;
 assign scan_out[14] = c14_q2;
 assign scan_out[15] = c15_q2;
endmodule
