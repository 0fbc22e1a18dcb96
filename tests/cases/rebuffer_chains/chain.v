// Test input of the rebuffer chain count: a chain of three rebuffer cells from n1, a lone one from n5
module tiny (a, y, z);
  input a;
  output y;
  output z;
  wire n1, n2, n3, n4, n5, n6;
  sg13g2_buf_1 _1_ (.A(a), .X(n1));
  sg13g2_buf_1 rebuffer1 (.A(n1), .X(n2));
  sg13g2_buf_2 rebuffer2 (.A(n2), .X(n3));
  sg13g2_buf_1 rebuffer3 (.A(n3), .X(n4));
  sg13g2_inv_1 _2_ (.A(n4), .Y(y));
  sg13g2_buf_1 rebuffer4 (.A(n1), .X(n5));
  sg13g2_inv_1 _3_ (.A(n5), .Y(n6));
  sg13g2_inv_1 \esc.name[0]$x  (.A(n6), .Y(z));
endmodule
