// Delay cell as a plain buffer for the project's own simulations
module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;

  assign X = A;
endmodule
