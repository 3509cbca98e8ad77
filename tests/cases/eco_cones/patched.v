module top(clk, a, b, y);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  wire _0_;
  wire _1_;
  wire _2_;
  OR2x2_ASAP7_75t_R _5_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \sum_reg  (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  NAND2x1_ASAP7_75t_R _6_ (
    .A(_1_),
    .B(_1_),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_L \out_reg  (
    .CLK(clk),
    .D(_2_),
    .QN(y)
  );
endmodule
