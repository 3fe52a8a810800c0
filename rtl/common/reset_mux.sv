// Kit mux on a reset path, kept as one cell rather than rebuilt of gates
module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_cell (
    .A0(rst_func_n),
    .A1(rst_test_n),
    .S(select_test),
    .X(rst_out_n)
  );

endmodule
