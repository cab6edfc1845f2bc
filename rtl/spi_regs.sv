// SPI register port with configuration, status and counters.
// The spi_clk side shifts a 32-bit transfer and hands each request to the core through a
// toggle and held registers. The core side decodes the request, keeps the registers and
// counters, and returns read data in a held register that the spi_clk side loads once the
// acknowledge toggle has come back through a synchronizer.
module spi_regs
  import oleander_pkg::*;
(
  input  logic         spi_clk,
  input  logic         spi_cs_rst_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  input  logic         clk,
  input  logic         rst_n,
  output chip_config_t config_q,
  output logic         carrier_reset,
  output logic         codec_reset,
  output logic         sdram_reset,
  output logic         bist_start,
  input  logic         tmcc_locked,
  input  logic         sdram_ready,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail_map,
  input  logic         count_decoded_bit,
  input  logic         count_busy_cycle,
  input  logic         count_packet,
  input  logic [3:0]   count_corrected,
  input  logic         count_failed,
  input  logic         count_tmcc_error,
  input  logic         count_carrier_error
);

  // ---------------------------------------------------------------------------
  // spi_clk side
  // ---------------------------------------------------------------------------

  // Shift logic, cleared while spi_cs_n is high
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [15:0] shift_out;

  always_ff @(posedge spi_clk or negedge spi_cs_rst_n) begin
    if (!spi_cs_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Request hold registers and toggle. These are not cleared by spi_cs_n, because the
  // core reads them after the transfer has ended. The toggle and the read flag are
  // cleared with the core reset instead, so that both ends of the handshake start at 0.
  // The toggle moves only at bits 7 and 31 of a transfer, so a release can race it only
  // when a transfer runs across the reset, and the core ignores that request.
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [15:0] request_data;

  logic header_done;
  logic write_done;

  assign header_done = (bit_count == 6'd7) & shift_in[6];
  assign write_done = (bit_count == 6'd31) & ~shift_in[30];

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_toggle <= 1'b0;
    end else if (header_done) begin
      request_read <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (write_done) begin
      request_read <= 1'b0;
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge spi_clk) begin
    if (header_done) begin
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_done) begin
      request_address <= shift_in[29:23];
      request_data <= {shift_in[14:0], spi_mosi};
    end
  end

  // Acknowledge from the core, synchronized
  logic acknowledge_toggle;
  logic acknowledge_synced;
  logic [15:0] read_hold;

  sync_2ff u_acknowledge_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  // Read data leaves MSB first, starting after the 16th rising edge
  always_ff @(posedge spi_clk or negedge spi_cs_rst_n) begin
    if (!spi_cs_rst_n) begin
      shift_out <= '0;
    end else if (bit_count == 6'd15) begin
      if (request_read & (acknowledge_synced == request_toggle)) begin
        shift_out <= read_hold;
      end else begin
        shift_out <= '0;
      end
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // ---------------------------------------------------------------------------
  // core_clk side: request decode
  // ---------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic [1:0] settle_count;
  logic request_pulse;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  // The toggle has no reset, so its level at reset release is taken as the idle level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      request_seen <= 1'b0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
      request_seen <= request_synced;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign request_pulse = (settle_count == 2'd3) & (request_synced != request_seen);

  logic register_write;
  logic register_read;

  assign register_write = request_pulse & ~request_read;
  assign register_read = request_pulse & request_read;

  // ---------------------------------------------------------------------------
  // Control and configuration registers
  // ---------------------------------------------------------------------------

  logic [2:0] control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 3'b010;
      config_q <= '0;
      config_q.mode <= 2'd1;
    end else if (register_write) begin
      case (request_address)
        7'h01: control <= request_data[2:0];
        7'h02: config_q.mode <= request_data[1:0];
        7'h03: config_q.layer[0] <= request_data[10:0];
        7'h04: config_q.layer[1] <= request_data[10:0];
        7'h05: config_q.layer[2] <= request_data[10:0];
        7'h06: config_q.delay <= request_data[10:0];
        default: ;
      endcase
    end
  end

  assign carrier_reset = control[0];
  assign codec_reset = control[1];
  assign sdram_reset = control[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= register_write & (request_address == 7'h08) & request_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic clear;

  assign clear = register_write & (request_address == 7'h1F);

  // Events are registered here first, so that no counter adds straight from another unit
  logic       decoded_bit_event;
  logic       busy_cycle_event;
  logic       packet_event;
  logic [3:0] corrected_event;
  logic       failed_event;
  logic       tmcc_error_event;
  logic       carrier_error_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_bit_event <= 1'b0;
      busy_cycle_event <= 1'b0;
      packet_event <= 1'b0;
      corrected_event <= '0;
      failed_event <= 1'b0;
      tmcc_error_event <= 1'b0;
      carrier_error_event <= 1'b0;
    end else begin
      decoded_bit_event <= count_decoded_bit;
      busy_cycle_event <= count_busy_cycle;
      packet_event <= count_packet;
      corrected_event <= count_packet ? count_corrected : 4'd0;
      failed_event <= count_failed;
      tmcc_error_event <= count_tmcc_error;
      carrier_error_event <= count_carrier_error;
    end
  end

  logic [31:0] decoded_bits;
  logic [31:0] busy_cycles;
  logic [15:0] packets;
  logic [15:0] corrected;
  logic [15:0] failed;
  logic [15:0] tmcc_errors;
  logic [15:0] carrier_errors;

  counter_saturating #(.WIDTH(32)) u_decoded_bits (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, decoded_bit_event}),
    .value(decoded_bits)
  );

  counter_saturating #(.WIDTH(32)) u_busy_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, busy_cycle_event}),
    .value(busy_cycles)
  );

  counter_saturating #(.WIDTH(16)) u_packets (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, packet_event}),
    .value(packets)
  );

  counter_saturating #(.WIDTH(16)) u_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment(corrected_event),
    .value(corrected)
  );

  counter_saturating #(.WIDTH(16)) u_failed (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, failed_event}),
    .value(failed)
  );

  counter_saturating #(.WIDTH(16)) u_tmcc_errors (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, tmcc_error_event}),
    .value(tmcc_errors)
  );

  counter_saturating #(.WIDTH(16)) u_carrier_errors (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .increment({3'b000, carrier_error_event}),
    .value(carrier_errors)
  );

  // Snapshot, taken by a read of BITS_LO
  logic        snapshot_take;
  logic [15:0] snapshot_bits_high;
  logic [31:0] snapshot_busy;
  logic [15:0] snapshot_packets;
  logic [15:0] snapshot_corrected;
  logic [15:0] snapshot_failed;
  logic [15:0] snapshot_tmcc_errors;
  logic [15:0] snapshot_carrier_errors;

  assign snapshot_take = register_read & (request_address == 7'h10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_bits_high <= '0;
      snapshot_busy <= '0;
      snapshot_packets <= '0;
      snapshot_corrected <= '0;
      snapshot_failed <= '0;
      snapshot_tmcc_errors <= '0;
      snapshot_carrier_errors <= '0;
    end else if (snapshot_take) begin
      snapshot_bits_high <= decoded_bits[31:16];
      snapshot_busy <= busy_cycles;
      snapshot_packets <= packets;
      snapshot_corrected <= corrected;
      snapshot_failed <= failed;
      snapshot_tmcc_errors <= tmcc_errors;
      snapshot_carrier_errors <= carrier_errors;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (request_address)
      7'h00: read_value = 16'h0E1A;
      7'h01: read_value = {13'd0, control};
      7'h02: read_value = {14'd0, config_q.mode};
      7'h03: read_value = {5'd0, config_q.layer[0]};
      7'h04: read_value = {5'd0, config_q.layer[1]};
      7'h05: read_value = {5'd0, config_q.layer[2]};
      7'h06: read_value = {5'd0, config_q.delay};
      7'h07: read_value = {12'd0, bist_done, bist_busy, sdram_ready, tmcc_locked};
      7'h09: read_value = {2'd0, bist_fail_map};
      7'h10: read_value = decoded_bits[15:0];
      7'h11: read_value = snapshot_bits_high;
      7'h12: read_value = snapshot_busy[15:0];
      7'h13: read_value = snapshot_busy[31:16];
      7'h14: read_value = snapshot_packets;
      7'h15: read_value = snapshot_corrected;
      7'h16: read_value = snapshot_failed;
      7'h17: read_value = snapshot_tmcc_errors;
      7'h18: read_value = snapshot_carrier_errors;
      default: read_value = 16'd0;
    endcase
  end

  // The held value changes only on a read request, long before the spi_clk side loads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
      acknowledge_toggle <= 1'b0;
    end else if (register_read) begin
      read_hold <= read_value;
      acknowledge_toggle <= request_synced;
    end
  end

endmodule
