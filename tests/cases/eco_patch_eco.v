/* small ECO pair for flow/obe_slice/eco_patch.py: r1 changes, flag is new, z changes */
module eco_patch_small(clk, scan_en, scan_in, scan_out, a, b, c, y, z);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire c_n;
  wire d1;
  wire d2;
  wire r1_n;
  wire r2_q;
  wire flag_q;
  wire flag_n;
  wire flag_d;
  wire ac;
  wire t;
  wire zero;
  INVx1_ASAP7_75t_L _01_ (
    .A(c),
    .Y(c_n)
  );
  AND3x1_ASAP7_75t_L _02_ (
    .A(a),
    .B(b),
    .C(c_n),
    .Y(d1)
  );
  OR2x2_ASAP7_75t_L _03_ (
    .A(a),
    .B(c),
    .Y(d2)
  );
  DFFHQNx1_ASAP7_75t_L \r1_q$_DFF_P_  (
    .QN(r1_n),
    .CLK(clk),
    .D(d1)
  );
  DFFHQx4_ASAP7_75t_L \r2_q$_DFF_P_  (
    .Q(r2_q),
    .CLK(clk),
    .D(d2)
  );
  XNOR2x1_ASAP7_75t_L _04_ (
    .A(r1_n),
    .B(r2_q),
    .Y(y)
  );
  AND2x2_ASAP7_75t_L _05_ (
    .A(a),
    .B(c),
    .Y(ac)
  );
  OR2x2_ASAP7_75t_L _06_ (
    .A(flag_q),
    .B(ac),
    .Y(flag_d)
  );
  DFFHQx4_ASAP7_75t_L \flag$_DFF_P_  (
    .Q(flag_q),
    .CLK(clk),
    .D(flag_d)
  );
  INVx1_ASAP7_75t_L _07_ (
    .A(flag_q),
    .Y(flag_n)
  );
  AND2x2_ASAP7_75t_L _08_ (
    .A(r1_n),
    .B(c),
    .Y(t)
  );
  AO22x1_ASAP7_75t_L _09_ (
    .A1(flag_q),
    .A2(r2_q),
    .B1(flag_n),
    .B2(t),
    .Y(z)
  );
  TIELOx1_ASAP7_75t_L _10_ (
    .L(zero)
  );
  BUFx2_ASAP7_75t_L _11_ (
    .A(zero),
    .Y(scan_out)
  );
endmodule
