// Simulation model of the kit's two-input mux for the project's own RTL runs
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
