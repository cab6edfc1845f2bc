// SDRAM port: power-up initialization, refresh and the fixed 12-cycle access slot
//
// After reset the controller waits 100 us, precharges all banks, refreshes twice and
// sets the mode register (CAS latency 2, burst length 1, single-location write), then
// raises ready and runs slots back to back for as long as it stays out of reset. At
// each slot boundary a due refresh takes the slot, else a pending slot request is
// accepted and its enabled accesses run at fixed cycles, each a single word with
// auto-precharge. Every pin is driven from a register and read data is registered on
// entry, so the port registers can sit beside their pads.
module sdram_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  input  logic        slot_request,
  output logic        slot_accept,
  input  logic        slot_rx_write_enable,
  input  logic [21:0] slot_rx_write_address,
  input  logic [15:0] slot_rx_write_data,
  input  logic        slot_tx_write_enable,
  input  logic [21:0] slot_tx_write_address,
  input  logic [15:0] slot_tx_write_data,
  input  logic        slot_rx_read_enable,
  input  logic [21:0] slot_rx_read_address,
  input  logic        slot_tx_read_enable,
  input  logic [21:0] slot_tx_read_address,
  output logic        rx_read_valid,
  output logic [15:0] rx_read_data,
  output logic        tx_read_valid,
  output logic [15:0] tx_read_data,

  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [11:0] sdr_addr,
  output logic [1:0]  sdr_dqm,
  output logic [15:0] sdr_dq_out,
  output logic [15:0] sdr_dq_enable,
  input  logic [15:0] sdr_dq_in
);

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT = 4'b1111;
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  // Initialization schedule in sdram_clk cycles after reset (100 us is 6,000 cycles)
  localparam logic [12:0] INIT_PRECHARGE = 13'd6000;
  localparam logic [12:0] INIT_REFRESH_FIRST = 13'd6003;
  localparam logic [12:0] INIT_REFRESH_SECOND = 13'd6008;
  localparam logic [12:0] INIT_MODE = 13'd6013;
  localparam logic [12:0] INIT_DONE = 13'd6016;

  // Burst length 1, sequential, CAS latency 2, single-location write
  localparam logic [11:0] MODE_VALUE = 12'h220;

  // One refresh at most every 900 cycles: 4,096 rows in 64 ms need one every 937
  localparam logic [9:0] REFRESH_LAST = 10'd899;

  // ---------------------------------------------------------------------------
  // Initialization count and ready
  // ---------------------------------------------------------------------------

  logic [12:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + 13'd1;
      ready <= (init_count == INIT_DONE);
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh timer, free running
  // ---------------------------------------------------------------------------

  logic [9:0] refresh_count;
  logic       refresh_pending;
  logic       refresh_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (refresh_count == REFRESH_LAST) begin
        refresh_count <= '0;
      end else begin
        refresh_count <= refresh_count + 10'd1;
      end
      if (refresh_count == REFRESH_LAST) begin
        refresh_pending <= 1'b1;
      end else if (refresh_take) begin
        refresh_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot step and boundary decision
  // ---------------------------------------------------------------------------

  // Step s is the cycle in which the command for slot cycle s is prepared, so that
  // command is on the pins during slot cycle s. The next slot is chosen in step 11.
  logic [3:0] step;
  logic       window;
  logic       slot_carrier;
  logic       slot_refresh;

  assign refresh_take = window & refresh_pending;
  assign slot_accept = window & ~refresh_pending & slot_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      window <= 1'b0;
      slot_carrier <= 1'b0;
      slot_refresh <= 1'b0;
    end else if (ready) begin
      if (step == 4'd11) begin
        step <= '0;
      end else begin
        step <= step + 4'd1;
      end
      window <= (step == 4'd10);
      if (window) begin
        slot_carrier <= slot_accept;
        slot_refresh <= refresh_pending;
      end
    end
  end

  // Accepted slot contents
  logic        rx_write_enable;
  logic [21:0] rx_write_address;
  logic [15:0] rx_write_data;
  logic        tx_write_enable;
  logic [21:0] tx_write_address;
  logic [15:0] tx_write_data;
  logic        rx_read_enable;
  logic [21:0] rx_read_address;
  logic        tx_read_enable;
  logic [21:0] tx_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_write_enable <= 1'b0;
      rx_write_address <= '0;
      rx_write_data <= '0;
      tx_write_enable <= 1'b0;
      tx_write_address <= '0;
      tx_write_data <= '0;
      rx_read_enable <= 1'b0;
      rx_read_address <= '0;
      tx_read_enable <= 1'b0;
      tx_read_address <= '0;
    end else if (slot_accept) begin
      rx_write_enable <= slot_rx_write_enable;
      rx_write_address <= slot_rx_write_address;
      rx_write_data <= slot_rx_write_data;
      tx_write_enable <= slot_tx_write_enable;
      tx_write_address <= slot_tx_write_address;
      tx_write_data <= slot_tx_write_data;
      rx_read_enable <= slot_rx_read_enable;
      rx_read_address <= slot_rx_read_address;
      tx_read_enable <= slot_tx_read_enable;
      tx_read_address <= slot_tx_read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Next command
  // ---------------------------------------------------------------------------

  logic [3:0]  command_next;
  logic [1:0]  bank_next;
  logic [11:0] address_next;
  logic        drive_next;
  logic [15:0] data_next;

  // Row and column address words, A10 set for auto-precharge
  function automatic logic [11:0] row_of(input logic [21:0] address);
    row_of = address[20:9];
  endfunction

  function automatic logic [11:0] column_of(input logic [21:0] address);
    column_of = {2'b01, 1'b0, address[8:0]};
  endfunction

  always_comb begin
    command_next = COMMAND_NOP;
    bank_next = sdr_ba;
    address_next = sdr_addr;
    drive_next = 1'b0;
    data_next = sdr_dq_out;
    if (!ready) begin
      case (init_count)
        INIT_PRECHARGE: begin
          command_next = COMMAND_PRECHARGE;
          address_next = 12'h400;
        end
        INIT_REFRESH_FIRST: begin
          command_next = COMMAND_REFRESH;
        end
        INIT_REFRESH_SECOND: begin
          command_next = COMMAND_REFRESH;
        end
        INIT_MODE: begin
          command_next = COMMAND_MODE;
          bank_next = 2'b00;
          address_next = MODE_VALUE;
        end
        default: begin
          command_next = COMMAND_NOP;
        end
      endcase
    end else begin
      case (step)
        4'd0: begin
          if (slot_carrier & rx_write_enable) begin
            command_next = COMMAND_ACTIVE;
            bank_next = {1'b0, rx_write_address[21]};
            address_next = row_of(rx_write_address);
          end
        end
        4'd2: begin
          if (slot_carrier & rx_write_enable) begin
            command_next = COMMAND_WRITE;
            bank_next = {1'b0, rx_write_address[21]};
            address_next = column_of(rx_write_address);
            drive_next = 1'b1;
            data_next = rx_write_data;
          end
        end
        4'd3: begin
          if (slot_refresh) begin
            command_next = COMMAND_REFRESH;
          end else if (slot_carrier & tx_write_enable) begin
            command_next = COMMAND_ACTIVE;
            bank_next = {1'b1, tx_write_address[21]};
            address_next = row_of(tx_write_address);
          end
        end
        4'd5: begin
          if (slot_carrier & tx_write_enable) begin
            command_next = COMMAND_WRITE;
            bank_next = {1'b1, tx_write_address[21]};
            address_next = column_of(tx_write_address);
            drive_next = 1'b1;
            data_next = tx_write_data;
          end
        end
        4'd6: begin
          if (slot_carrier & rx_read_enable) begin
            command_next = COMMAND_ACTIVE;
            bank_next = {1'b0, rx_read_address[21]};
            address_next = row_of(rx_read_address);
          end
        end
        4'd8: begin
          if (slot_carrier & rx_read_enable) begin
            command_next = COMMAND_READ;
            bank_next = {1'b0, rx_read_address[21]};
            address_next = column_of(rx_read_address);
          end
        end
        4'd9: begin
          if (slot_carrier & tx_read_enable) begin
            command_next = COMMAND_ACTIVE;
            bank_next = {1'b1, tx_read_address[21]};
            address_next = row_of(tx_read_address);
          end
        end
        4'd11: begin
          if (slot_carrier & tx_read_enable) begin
            command_next = COMMAND_READ;
            bank_next = {1'b1, tx_read_address[21]};
            address_next = column_of(tx_read_address);
          end
        end
        default: begin
          command_next = COMMAND_NOP;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n} <= COMMAND_INHIBIT;
      sdr_ba <= '0;
      sdr_addr <= '0;
      sdr_dq_out <= '0;
    end else begin
      {sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n} <= command_next;
      sdr_ba <= bank_next;
      sdr_addr <= address_next;
      sdr_dq_out <= data_next;
    end
  end

  // One register per pad: kept apart, or synthesis would merge the equal bits
  for (genvar pad = 0; pad < 16; pad++) begin : g_dq_enable
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sdr_dq_enable[pad] <= 1'b0;
      end else begin
        sdr_dq_enable[pad] <= drive_next;
      end
    end
  end

  // Byte masks are released together with MODE REGISTER SET, the last step of the
  // initialization, rather than after the tMRD wait that follows it
  logic mask_next;

  assign mask_next = ~ready & (init_count < INIT_MODE);

  for (genvar pad = 0; pad < 2; pad++) begin : g_dqm
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sdr_dqm[pad] <= 1'b1;
      end else begin
        sdr_dqm[pad] <= mask_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A READ on the pins in slot cycle c is sampled at the edge that starts cycle c + 3:
  // cycle 11 for the receive read and cycle 2 of the next slot for the transmit read.
  logic [15:0] dq_in_q;
  logic        tx_read_last;

  always_ff @(posedge clk) begin
    dq_in_q <= sdr_dq_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_read_last <= 1'b0;
      rx_read_valid <= 1'b0;
      tx_read_valid <= 1'b0;
    end else begin
      if (window) begin
        tx_read_last <= slot_carrier & tx_read_enable;
      end
      rx_read_valid <= ready & (step == 4'd11) & slot_carrier & rx_read_enable;
      tx_read_valid <= ready & (step == 4'd2) & tx_read_last;
    end
  end

  assign rx_read_data = dq_in_q;
  assign tx_read_data = dq_in_q;

endmodule
