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

  localparam int LOW = (WIDTH > 16) ? 16 : WIDTH;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]     low_sum;
  logic             overflow;
  logic [WIDTH-1:0] value_next;

  assign low_sum = {1'b0, value[LOW-1:0]} + {{(LOW - 3){1'b0}}, increment};

  if (HIGH == 0) begin : g_single
    assign overflow = low_sum[LOW];
    assign value_next = low_sum[LOW-1:0];
  end else begin : g_split
    // The upper part is incremented beside the lower sum and selected by its carry
    logic [HIGH-1:0] high_plus_one;

    assign high_plus_one = value[WIDTH-1:LOW] + {{(HIGH - 1){1'b0}}, 1'b1};
    assign overflow = low_sum[LOW] & (&value[WIDTH-1:LOW]);
    assign value_next = {low_sum[LOW] ? high_plus_one : value[WIDTH-1:LOW], low_sum[LOW-1:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {{(WIDTH - 4){1'b0}}, increment};
    end else if (overflow) begin
      value <= '1;
    end else begin
      value <= value_next;
    end
  end

endmodule
