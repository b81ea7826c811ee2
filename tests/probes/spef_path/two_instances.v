module sub(input a, output y);
  wire n;
  INVx1_ASAP7_75t_R i0(.A(a), .Y(n));
  INVx1_ASAP7_75t_R i1(.A(n), .Y(y));
endmodule
module top(input a, output y0, output y1);
  sub u0(.a(a), .y(y0));
  sub u1(.a(a), .y(y1));
endmodule
