// GF(2^8) multiplier for p(x) = x^8 + x^4 + x^3 + x^2 + 1
module rs_gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        partial = partial ^ (15'(a) << i);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      if (partial[k]) begin
        partial = partial ^ (15'h11D << (k - 8));
      end
    end
    product = partial[7:0];
  end

endmodule
