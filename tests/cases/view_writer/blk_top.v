module blk_top (clk, test_mode, d, q);
  input clk, test_mode, d;
  output q;
  blk u_blk (.clk(clk), .test_mode(test_mode), .d(d), .q(q));
endmodule
