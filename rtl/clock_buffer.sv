// Kit buffer that carries a generated clock definition
module clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  (* keep *)
  sg13g2_buf_4 u_buffer (
    .A(clock_in),
    .X(clock_out)
  );

endmodule
