module pair(a, y);
  input a;
  output y;
  wire mid;
  (* src = "rtl/pair.sv:4.3-4.20" *)
  BUFx2_ASAP7_75t_R first (
    .A(a),
    .Y(mid)
  );
  (* src = "rtl/pair.sv:5.3-5.20" *)
  BUFx2_ASAP7_75t_R second (
    .A(mid),
    .Y(y)
  );
endmodule
