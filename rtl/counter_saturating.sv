// Event counter that stops at its largest value; a clear loads the current increment
module counter_saturating #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       increment,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, value} + {{(WIDTH - 3){1'b0}}, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {{(WIDTH - 4){1'b0}}, increment};
    end else if (sum[WIDTH]) begin
      value <= '1;
    end else begin
      value <= sum[WIDTH-1:0];
    end
  end

endmodule
