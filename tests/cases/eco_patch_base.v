module eco_patch_small (a,
    b,
    c,
    clk,
    scan_en,
    scan_in,
    scan_out,
    y,
    z);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;
 output z;

 wire d1;
 wire d2;
 wire r1_n;
 wire r2_q;
 wire \r2_q$_DFF_P__scan_d ;
 wire se_buf;
 wire y_int;

 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(se_buf));
 AND2x2_ASAP7_75t_L d1_and (.A(a),
    .B(b),
    .Y(d1));
 OR2x2_ASAP7_75t_L d2_or (.A(a),
    .B(c),
    .Y(d2));
 SDFHx1_ASAP7_75t_L \r1_q$_DFF_P_  (.CLK(clk),
    .D(d1),
    .QN(r1_n),
    .SE(se_buf),
    .SI(scan_in));
 INVx1_ASAP7_75t_L \r2_q$_DFF_P__scan_inv  (.A(d2),
    .Y(\r2_q$_DFF_P__scan_d ));
 SDFHx4_ASAP7_75t_L \r2_q$_DFF_P_  (.CLK(clk),
    .D(\r2_q$_DFF_P__scan_d ),
    .QN(r2_q),
    .SE(se_buf),
    .SI(r1_n));
 XNOR2x1_ASAP7_75t_L y_xnor (.A(r1_n),
    .B(r2_q),
    .Y(y_int));
 BUFx2_ASAP7_75t_L y_buffer (.A(y_int),
    .Y(y));
 AND2x2_ASAP7_75t_L z_and (.A(r1_n),
    .B(c),
    .Y(z));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(r2_q),
    .Y(scan_out));
 FILLERxp5_ASAP7_75t_L FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
