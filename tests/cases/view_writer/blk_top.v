module blk_top (clk, test_mode, scan_en, d, q);
  input clk, test_mode, scan_en, d;
  output q;
  blk u_blk (.clk(clk), .test_mode(test_mode), .scan_en(scan_en), .d(d), .q(q));
endmodule
