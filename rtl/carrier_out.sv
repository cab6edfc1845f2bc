// Carrier output: crossing into car_clk and pad registers
//
// The core side writes each accepted carrier into an 8-entry Gray-pointer FIFO.
// The car_clk side sends one carrier a cycle while the FIFO holds data, every
// pad driven from a flip-flop. While the core side is in reset it takes every
// carrier and drops it, so that the output buffer never waits on a closed port
// across strobes given in the reset. After a reset of the car_clk side, entries
// are dropped up to the next symbol start so that output resumes on a whole symbol.
module carrier_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       out_valid,
  output logic       out_ready,
  input  logic [5:0] out_point,
  input  logic [1:0] out_mod,
  input  logic       out_tmcc,
  input  logic       out_first,

  input  logic       car_clk,
  input  logic       car_rst_n,
  output logic [5:0] car_out_point,
  output logic [1:0] car_out_mod,
  output logic       car_out_valid,
  output logic       car_out_tmcc,
  output logic       car_out_sym
);

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  logic running;
  logic fifo_full;

  // Carriers dropped until the first cycle after reset
  logic fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign out_ready = ~running | ~fifo_full;
  assign fifo_write = out_valid & running & ~fifo_full;

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  logic       fifo_read;
  logic [9:0] head;
  logic       fifo_empty;

  async_fifo #(
    .WIDTH(10),
    .ADDRESS_BITS(3)
  ) u_fifo (
    .write_clk(clk),
    .write_rst_n(rst_n),
    .write_enable(fifo_write),
    .write_data({out_first, out_tmcc, out_mod, out_point}),
    .write_full(fifo_full),
    .read_clk(car_clk),
    .read_rst_n(car_rst_n),
    .read_enable(fifo_read),
    .read_data(head),
    .read_empty(fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // car_clk side
  // ---------------------------------------------------------------------------

  logic aligned;
  logic head_first;
  logic send;

  assign fifo_read = ~fifo_empty;
  assign head_first = head[9];
  assign send = fifo_read & (aligned | head_first);

  always_ff @(posedge car_clk or negedge car_rst_n) begin
    if (!car_rst_n) begin
      aligned <= 1'b0;
    end else if (send) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge car_clk or negedge car_rst_n) begin
    if (!car_rst_n) begin
      car_out_valid <= 1'b0;
      car_out_sym <= 1'b0;
      car_out_tmcc <= 1'b0;
      car_out_mod <= '0;
      car_out_point <= '0;
    end else begin
      car_out_valid <= send;
      car_out_sym <= send & head_first;
      if (send) begin
        car_out_tmcc <= head[8];
        car_out_mod <= head[7:6];
        car_out_point <= head[5:0];
      end
    end
  end

endmodule
