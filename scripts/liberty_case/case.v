// Liberty revision case
module liberty_case (input a, output y);
  wire n;
  sg13g2_buf_1 u_buf (.A(a), .X(n));
  sg13g2_nand2_1 u_nand (.A(n), .B(n), .Y(y));
endmodule
