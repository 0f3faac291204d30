// Three SLVT cells of five, over the SLVT share limit
module ite (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv4 (.A(n4), .Y(y));
endmodule
