module obe_slice(clk, a, b, y, scan_out);
  input clk;
  input a;
  input b;
  output y;
  output scan_out;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  wire low;
  wire gclk;
  INVx1_ASAP7_75t_L _001_ (
    .A(a),
    .Y(n1)
  );
  NAND2xp5_ASAP7_75t_SL _002_ (
    .A(n1),
    .B(q),
    .Y(n2)
  );
  NAND2xp5_ASAP7_75t_L _003_ (
    .A(n2),
    .B(b),
    .Y(n3)
  );
  BUFx2_ASAP7_75t_L _004_ (
    .A(n3),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_L _005_ (
    .L(low)
  );
  ICGx1_ASAP7_75t_L \u_core.u_gate  (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(b),
    .SE(low)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.q_reg[0]  (
    .CLK(gclk),
    .D(n2),
    .QN(q)
  );
  fakeregfile_128x64 \u_regs.u_macro  (
    .wclk(clk),
    .rclk(clk)
  );
endmodule
