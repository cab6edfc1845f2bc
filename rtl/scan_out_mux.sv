// Scan output select in front of a carrier output pad
module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic pad
);

  (* keep *)
  sg13g2_mux2_1 u_mux (
    .A0(functional),
    .A1(scan),
    .S(test_mode),
    .X(pad)
  );

endmodule
