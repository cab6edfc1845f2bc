// Carrier input: pad registers, crossing into core_clk and carrier split
//
// The car_clk side writes {sym, tmcc, data} from the pad registers into a
// 16-entry Gray-pointer FIFO from the first car_in_sym after reset. The core side
// moves one entry a cycle into an entry register and holds a symbol start there
// one cycle longer, so that symbol_strobe comes a cycle before its carrier. Data
// carriers past 13 * Nc are cut, and a symbol with another count raises
// carrier_error at the next strobe.
//
// Every car_in_sym on the pads gives exactly one symbol_strobe, so that the
// chip's symbol count follows the input through a carrier reset or a BIST run.
// A symbol start that the FIFO does not deliver (one that falls in the reset on
// either side of the crossing, in the cycles in which a side leaves it, or that
// the reset cuts off inside the crossing) gives a strobe without carriers, 32
// core_clk cycles after its mark has crossed, and raises carrier_error.
module carrier_in
  import oleander_pkg::*;
(
  input  logic        car_clk,
  input  logic        car_rst_n,
  input  logic [15:0] car_in_data,
  input  logic        car_in_valid,
  input  logic        car_in_tmcc,
  input  logic        car_in_sym,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [1:0]  mode,
  output logic        symbol_strobe,
  output logic        data_valid,
  output logic [15:0] data_carrier,
  output logic        data_first,
  output logic        tmcc_valid,
  output logic [13:0] tmcc_sample,
  output logic        tmcc_first,
  output logic        carrier_error
);

  // ---------------------------------------------------------------------------
  // car_clk side
  // ---------------------------------------------------------------------------

  logic [15:0] pad_data;
  logic        pad_valid;
  logic        pad_tmcc;
  logic        pad_sym;
  logic        receiving;
  logic        symbol_mark;

  // Pad registers and the symbol mark keep running through a carrier reset, so
  // that dropped symbols can still be counted. They have no reset because every
  // one of them is loaded from the pads on each edge.
  always_ff @(posedge car_clk) begin
    pad_data <= car_in_data;
    pad_valid <= car_in_valid;
    pad_tmcc <= car_in_tmcc;
    pad_sym <= car_in_sym;
    symbol_mark <= pad_valid & pad_sym;
  end

  // Input resumes at the first symbol start after reset
  logic car_ready;

  always_ff @(posedge car_clk or negedge car_rst_n) begin
    if (!car_rst_n) begin
      car_ready <= 1'b0;
      receiving <= 1'b0;
    end else begin
      car_ready <= 1'b1;
      if (car_ready & pad_valid & pad_sym) begin
        receiving <= 1'b1;
      end
    end
  end

  logic        fifo_write;
  logic [17:0] fifo_write_data;

  assign fifo_write = car_ready & pad_valid & (pad_sym | receiving);
  assign fifo_write_data = {pad_sym, pad_tmcc, pad_data};

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  logic        fifo_read;
  logic [17:0] head;
  logic        fifo_empty;

  async_fifo #(
    .WIDTH(18),
    .ADDRESS_BITS(4)
  ) u_fifo (
    .write_clk(car_clk),
    .write_rst_n(car_rst_n),
    .write_enable(fifo_write),
    .write_data(fifo_write_data),
    .write_full(),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(fifo_read),
    .read_data(head),
    .read_empty(fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  // Entry register: the only reader of the FIFO head
  logic        entry_valid;
  logic        entry_sym;
  logic        entry_tmcc;
  logic [15:0] entry_data;
  logic        entry_taken;

  // Symbol start takes two cycles: strobe first, then the carrier
  logic strobe_given;
  logic strobe_due;

  assign strobe_due = entry_valid & entry_sym & ~strobe_given;
  assign entry_taken = entry_valid & ~strobe_due;
  assign fifo_read = ~fifo_empty & (~entry_valid | entry_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_sym <= 1'b0;
      entry_tmcc <= 1'b0;
      entry_data <= '0;
    end else if (fifo_read) begin
      entry_valid <= 1'b1;
      entry_sym <= head[17];
      entry_tmcc <= head[16];
      entry_data <= head[15:0];
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  // Entries before the first symbol start after reset are dropped
  logic aligned;
  logic accept_data;
  logic accept_tmcc;

  assign accept_data = entry_taken & aligned & ~entry_tmcc;
  assign accept_tmcc = entry_taken & aligned & entry_tmcc;

  logic [12:0] carrier_limit;

  always_comb begin
    case (mode)
      2'd2: carrier_limit = 13'd2496;
      2'd3: carrier_limit = 13'd4992;
      default: carrier_limit = 13'd1248;
    endcase
  end

  // Carrier counts of the running symbol
  logic [12:0] data_count;
  logic        data_overrun;
  logic        tmcc_seen;
  logic        within_limit;
  logic        count_wrong;

  assign within_limit = (data_count != carrier_limit);
  assign count_wrong = within_limit | data_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_given <= 1'b0;
      aligned <= 1'b0;
      data_count <= '0;
      data_overrun <= 1'b0;
      tmcc_seen <= 1'b0;
    end else begin
      strobe_given <= strobe_due;

      if (strobe_due) begin
        aligned <= 1'b1;
        data_count <= '0;
        data_overrun <= 1'b0;
        tmcc_seen <= 1'b0;
      end else begin
        if (accept_data & within_limit) begin
          data_count <= data_count + 13'd1;
        end
        if (accept_data & ~within_limit) begin
          data_overrun <= 1'b1;
        end
        if (accept_tmcc) begin
          tmcc_seen <= 1'b1;
        end
      end
    end
  end

  // Output registers
  logic [15:0] carrier;
  logic        count_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      tmcc_valid <= 1'b0;
      tmcc_first <= 1'b0;
      count_error <= 1'b0;
      carrier <= '0;
    end else begin
      data_valid <= accept_data & within_limit;
      data_first <= accept_data & (data_count == 13'd0);
      tmcc_valid <= accept_tmcc;
      tmcc_first <= accept_tmcc & ~tmcc_seen;
      count_error <= strobe_due & aligned & count_wrong;
      if (accept_data | accept_tmcc) begin
        carrier <= entry_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol count through carrier resets
  // ---------------------------------------------------------------------------

  // The mark is high for one car_clk period, more than three core_clk periods,
  // so its rising edge is always seen after the synchronizer. It is set for
  // every symbol start on the pads, whether the FIFO takes the symbol or not.
  logic mark_synced;
  logic mark_seen;
  logic running;
  logic running_once;
  logic mark_edge;

  // Low while the carrier reset is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  sync_2ff u_mark_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .data_in(symbol_mark),
    .data_out(mark_synced)
  );

  // Marks count once the carrier logic has run, to keep power-up quiet
  assign mark_edge = running_once & mark_synced & ~mark_seen;

  // A mark and a strobe from the FIFO cancel, in either order. A mark that no
  // FIFO strobe meets within the wait gives a strobe of its own: the FIFO path
  // takes at most a few cycles, so by then the symbol cannot come through it.
  localparam logic [4:0] MARK_WAIT = 5'd31;

  logic       mark_pending;
  logic       strobe_ahead;
  logic [4:0] mark_wait;
  logic       dropped_due;
  logic       dropped_error;

  assign dropped_due = mark_pending & (mark_wait == MARK_WAIT);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_seen <= 1'b0;
      running_once <= 1'b0;
      mark_pending <= 1'b0;
      strobe_ahead <= 1'b0;
      mark_wait <= '0;
      symbol_strobe <= 1'b0;
      dropped_error <= 1'b0;
    end else begin
      mark_seen <= mark_synced;
      if (running) begin
        running_once <= 1'b1;
      end
      symbol_strobe <= strobe_due | dropped_due;
      dropped_error <= dropped_due;

      if (mark_edge & ~strobe_due) begin
        if (strobe_ahead) begin
          strobe_ahead <= 1'b0;
        end else begin
          mark_pending <= 1'b1;
          mark_wait <= '0;
        end
      end else if (strobe_due & ~mark_edge) begin
        if (mark_pending) begin
          mark_pending <= 1'b0;
        end else begin
          strobe_ahead <= 1'b1;
        end
      end else if (dropped_due) begin
        mark_pending <= 1'b0;
      end else if (mark_pending) begin
        mark_wait <= mark_wait + 5'd1;
      end
    end
  end

  assign carrier_error = count_error | dropped_error;

  assign data_carrier = carrier;
  assign tmcc_sample = carrier[13:0];

endmodule
