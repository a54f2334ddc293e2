// Known answer for the reset-pulse patterns: flops reset from rst_n and ring_rst_n through a buffer,
// two behind a test-mode bypass that a pulse cannot reach, and one whose reset follows a flop in the pulse.
module axt_analyzer (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    sp_valid,
    sp_ref_re,
    sp_ref_im,
    sp_ref_frame,
    sp_ref_bin,
    sp_dist_re,
    sp_dist_im,
    sp_dist_frame,
    sp_dist_bin,
    ring_in_valid,
    ring_in_data,
    scan_en,
    test_mode,
    scan_in,
    sp_ready,
    res_valid,
    res_bin,
    res_comb,
    res_final,
    res_margin,
    res_pass,
    ring_out_valid,
    ring_out_data,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input sp_valid;
 input [11:0] sp_ref_re;
 input [11:0] sp_ref_im;
 input [7:0] sp_ref_frame;
 input [8:0] sp_ref_bin;
 input [47:0] sp_dist_re;
 input [47:0] sp_dist_im;
 input [7:0] sp_dist_frame;
 input [8:0] sp_dist_bin;
 input ring_in_valid;
 input [7:0] ring_in_data;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output sp_ready;
 output res_valid;
 output [8:0] res_bin;
 output [4:0] res_comb;
 output res_final;
 output [63:0] res_margin;
 output [3:0] res_pass;
 output ring_out_valid;
 output [7:0] ring_out_data;
 output [15:0] scan_out;

 wire rst_b;
 wire ring_rst_b;
 wire sync_rst_b;
 wire state_rst_b;
 wire tie_hi;
 wire tie_lo;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire q8;
 wire q9;
 wire q10;
 wire q11;
 wire q12;
 wire q13;
 wire q14;
 wire q15;

 sg13g2_buf_1 rst_buf (.A(rst_n),
    .X(rst_b));
 sg13g2_buf_1 ring_rst_buf (.A(ring_rst_n),
    .X(ring_rst_b));
 sg13g2_or2_1 sync_bypass (.A(q6),
    .B(test_mode),
    .X(sync_rst_b));
 sg13g2_or2_1 state_reset (.A(rst_b),
    .B(q8),
    .X(state_rst_b));
 sg13g2_tiehi tie_high (.L_HI(tie_hi));
 sg13g2_tielo tie_low (.L_LO(tie_lo));
 sg13g2_sdfrbpq_1 core_flag_0 (.Q(q0),
    .CLK(clk),
    .RESET_B(rst_b),
    .SCD(scan_in[0]),
    .D(sp_ref_re[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 core_flag_1 (.Q(q1),
    .CLK(clk),
    .RESET_B(rst_b),
    .SCD(scan_in[1]),
    .D(sp_ref_re[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 core_flag_2 (.Q(q2),
    .CLK(clk),
    .RESET_B(rst_b),
    .SCD(scan_in[2]),
    .D(sp_ref_re[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 core_flag_3 (.Q(q3),
    .CLK(clk),
    .RESET_B(rst_b),
    .SCD(scan_in[3]),
    .D(sp_ref_re[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 sync_flag_0 (.Q(q4),
    .CLK(clk),
    .RESET_B(sync_rst_b),
    .SCD(scan_in[4]),
    .D(sp_ref_re[4]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 sync_flag_1 (.Q(q5),
    .CLK(clk),
    .RESET_B(sync_rst_b),
    .SCD(scan_in[5]),
    .D(sp_ref_re[5]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 sync_stage (.Q(q6),
    .CLK(clk),
    .RESET_B(rst_b),
    .SCD(scan_in[6]),
    .D(sp_ref_re[6]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 state_flag (.Q(q7),
    .CLK(clk),
    .RESET_B(state_rst_b),
    .SCD(scan_in[7]),
    .D(sp_ref_re[7]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_8 (.Q(q8),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[8]),
    .D(sp_ref_re[8]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_9 (.Q(q9),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[9]),
    .D(sp_ref_re[9]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_10 (.Q(q10),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[10]),
    .D(sp_ref_re[10]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_11 (.Q(q11),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[11]),
    .D(sp_ref_re[11]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_12 (.Q(q12),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[12]),
    .D(sp_ref_im[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_13 (.Q(q13),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[13]),
    .D(sp_ref_im[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_14 (.Q(q14),
    .CLK(clk),
    .RESET_B(tie_hi),
    .SCD(scan_in[14]),
    .D(sp_ref_im[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 ring_flag (.Q(q15),
    .CLK(ring_clk),
    .RESET_B(ring_rst_b),
    .SCD(scan_in[15]),
    .D(ring_in_data[0]),
    .SCE(scan_en));

 assign scan_out[0] = q0;
 assign scan_out[1] = q1;
 assign scan_out[2] = q2;
 assign scan_out[3] = q3;
 assign scan_out[4] = q4;
 assign scan_out[5] = q5;
 assign scan_out[6] = q6;
 assign scan_out[7] = q7;
 assign scan_out[8] = q8;
 assign scan_out[9] = q9;
 assign scan_out[10] = q10;
 assign scan_out[11] = q11;
 assign scan_out[12] = q12;
 assign scan_out[13] = q13;
 assign scan_out[14] = q14;
 assign scan_out[15] = q15;
 assign sp_ready = q0;
 assign res_valid = q1;
 assign res_bin[8] = q2;
 assign res_bin[7] = q3;
 assign res_bin[6] = q4;
 assign res_bin[5] = q5;
 assign res_bin[4] = q6;
 assign res_bin[3] = q7;
 assign res_bin[2] = q8;
 assign res_bin[1] = q9;
 assign res_bin[0] = q10;
 assign res_comb[4] = q11;
 assign res_comb[3] = q12;
 assign res_comb[2] = q13;
 assign res_comb[1] = q14;
 assign res_comb[0] = q15;
 assign res_final = tie_lo;
 assign res_margin[63] = tie_lo;
 assign res_margin[62] = tie_lo;
 assign res_margin[61] = tie_lo;
 assign res_margin[60] = tie_lo;
 assign res_margin[59] = tie_lo;
 assign res_margin[58] = tie_lo;
 assign res_margin[57] = tie_lo;
 assign res_margin[56] = tie_lo;
 assign res_margin[55] = tie_lo;
 assign res_margin[54] = tie_lo;
 assign res_margin[53] = tie_lo;
 assign res_margin[52] = tie_lo;
 assign res_margin[51] = tie_lo;
 assign res_margin[50] = tie_lo;
 assign res_margin[49] = tie_lo;
 assign res_margin[48] = tie_lo;
 assign res_margin[47] = tie_lo;
 assign res_margin[46] = tie_lo;
 assign res_margin[45] = tie_lo;
 assign res_margin[44] = tie_lo;
 assign res_margin[43] = tie_lo;
 assign res_margin[42] = tie_lo;
 assign res_margin[41] = tie_lo;
 assign res_margin[40] = tie_lo;
 assign res_margin[39] = tie_lo;
 assign res_margin[38] = tie_lo;
 assign res_margin[37] = tie_lo;
 assign res_margin[36] = tie_lo;
 assign res_margin[35] = tie_lo;
 assign res_margin[34] = tie_lo;
 assign res_margin[33] = tie_lo;
 assign res_margin[32] = tie_lo;
 assign res_margin[31] = tie_lo;
 assign res_margin[30] = tie_lo;
 assign res_margin[29] = tie_lo;
 assign res_margin[28] = tie_lo;
 assign res_margin[27] = tie_lo;
 assign res_margin[26] = tie_lo;
 assign res_margin[25] = tie_lo;
 assign res_margin[24] = tie_lo;
 assign res_margin[23] = tie_lo;
 assign res_margin[22] = tie_lo;
 assign res_margin[21] = tie_lo;
 assign res_margin[20] = tie_lo;
 assign res_margin[19] = tie_lo;
 assign res_margin[18] = tie_lo;
 assign res_margin[17] = tie_lo;
 assign res_margin[16] = tie_lo;
 assign res_margin[15] = tie_lo;
 assign res_margin[14] = tie_lo;
 assign res_margin[13] = tie_lo;
 assign res_margin[12] = tie_lo;
 assign res_margin[11] = tie_lo;
 assign res_margin[10] = tie_lo;
 assign res_margin[9] = tie_lo;
 assign res_margin[8] = tie_lo;
 assign res_margin[7] = tie_lo;
 assign res_margin[6] = tie_lo;
 assign res_margin[5] = tie_lo;
 assign res_margin[4] = tie_lo;
 assign res_margin[3] = tie_lo;
 assign res_margin[2] = tie_lo;
 assign res_margin[1] = tie_lo;
 assign res_margin[0] = tie_lo;
 assign res_pass[3] = tie_lo;
 assign res_pass[2] = tie_lo;
 assign res_pass[1] = tie_lo;
 assign res_pass[0] = tie_lo;
 assign ring_out_valid = tie_lo;
 assign ring_out_data[7] = tie_lo;
 assign ring_out_data[6] = tie_lo;
 assign ring_out_data[5] = tie_lo;
 assign ring_out_data[4] = tie_lo;
 assign ring_out_data[3] = tie_lo;
 assign ring_out_data[2] = tie_lo;
 assign ring_out_data[1] = tie_lo;
 assign ring_out_data[0] = tie_lo;
endmodule
