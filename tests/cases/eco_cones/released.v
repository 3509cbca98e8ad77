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
  AND2x2_ASAP7_75t_R _3_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \sum_reg  (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_R _4_ (
    .A(_1_),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_L \out_reg  (
    .CLK(clk),
    .D(_2_),
    .QN(y)
  );
endmodule
