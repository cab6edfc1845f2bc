// Frequency deinterleave over FDI0..FDI4
//
// Symbol n is written in arrival order into one half of the five macros, four
// carriers a word (half 0 at words 0 to 1,247, half 1 at 1,248 to 2,495, 512
// words a macro). From the strobe of symbol n + 1 it is read back in the order
// j, from position a(j), one read in flight at a time. Only FDI2 holds words of
// both halves, and there a write wins and the read waits a cycle.
module freq_deint
  import oleander_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic        symbol_strobe,
  input  logic        data_valid,
  input  logic [15:0] data_carrier,
  input  logic        data_first,

  output logic        deint_valid,
  input  logic        deint_ready,
  output logic [15:0] deint_carrier,
  output logic        deint_first,

  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic [4:0]  bist_fail
);

  localparam logic [11:0] HALF_WORDS = 12'd1248;

  logic [12:0] carrier_limit;

  always_comb begin
    case (mode)
      2'd2: carrier_limit = 13'd2496;
      2'd3: carrier_limit = 13'd4992;
      default: carrier_limit = 13'd1248;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Symbol halves
  // ---------------------------------------------------------------------------

  logic write_half;
  logic symbol_open;
  logic read_half;
  logic reading;
  logic read_start;

  assign read_start = symbol_strobe & symbol_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      symbol_open <= 1'b0;
      read_half <= 1'b0;
    end else if (symbol_strobe) begin
      write_half <= ~write_half;
      symbol_open <= 1'b1;
      read_half <= write_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Write requests in arrival order
  // ---------------------------------------------------------------------------

  logic [11:0] write_word;
  logic [1:0]  write_lane;
  logic [12:0] write_count;
  logic [11:0] write_base;
  logic [11:0] current_word;
  logic [1:0]  current_lane;
  logic [12:0] current_count;
  logic        write_accept;

  assign write_base = write_half ? HALF_WORDS : 12'd0;
  assign current_word = data_first ? write_base : write_word;
  assign current_lane = data_first ? 2'd0 : write_lane;
  assign current_count = data_first ? 13'd0 : write_count;
  assign write_accept = data_valid & (current_count < carrier_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_lane <= '0;
      write_count <= '0;
    end else if (symbol_strobe) begin
      write_word <= write_half ? 12'd0 : HALF_WORDS;
      write_lane <= '0;
      write_count <= '0;
    end else if (write_accept) begin
      write_word <= current_word + {11'd0, current_lane == 2'd3};
      write_lane <= current_lane + 2'd1;
      write_count <= current_count + 13'd1;
    end
  end

  logic        write_request;
  logic [11:0] write_request_word;
  logic [1:0]  write_request_lane;
  logic [15:0] write_request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_request_word <= '0;
      write_request_lane <= '0;
      write_request_data <= '0;
    end else begin
      write_request <= write_accept;
      if (write_accept) begin
        write_request_word <= current_word;
        write_request_lane <= current_lane;
        write_request_data <= data_carrier;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests in the order j
  // ---------------------------------------------------------------------------

  logic [12:0] read_position;
  logic [12:0] read_count;
  logic        read_busy;
  logic        read_issue;
  logic        read_capture;

  assign read_issue = reading & ~read_busy & ~symbol_strobe & (~deint_valid | deint_ready);

  interleave_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .start(read_start),
    .advance(read_issue),
    .position(read_position)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_count <= '0;
    end else if (read_issue) begin
      reading <= (read_count != carrier_limit - 13'd1);
      read_count <= read_count + 13'd1;
    end
  end

  logic        read_request;
  logic [11:0] read_request_word;
  logic [1:0]  read_request_lane;
  logic        read_request_first;
  logic        read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_request_word <= '0;
      read_request_lane <= '0;
      read_request_first <= 1'b0;
    end else if (read_issue) begin
      read_request <= 1'b1;
      read_request_word <= (read_half ? HALF_WORDS : 12'd0) + {1'b0, read_position[12:2]};
      read_request_lane <= read_position[1:0];
      read_request_first <= (read_count == 13'd0);
    end else if (read_grant) begin
      read_request <= 1'b0;
    end
  end

  // One read in flight, from issue to capture in the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (read_issue) begin
      read_busy <= 1'b1;
    end else if (read_capture) begin
      read_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports, writes first
  // ---------------------------------------------------------------------------

  logic [2:0] write_macro;
  logic [2:0] read_macro;

  assign write_macro = write_request_word[11:9];
  assign read_macro = read_request_word[11:9];
  assign read_grant = read_request & ~(write_request & (write_macro == read_macro));

  logic [4:0]  macro_enable;
  logic [4:0]  macro_write;
  logic [8:0]  macro_address [5];
  logic [15:0] macro_data;
  logic [3:0]  macro_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      for (int k = 0; k < 5; k++) begin
        macro_address[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        macro_enable[k] <= (write_request & (write_macro == 3'(k))) | (read_grant & (read_macro == 3'(k)));
        macro_write[k] <= write_request & (write_macro == 3'(k));
        if (write_request & (write_macro == 3'(k))) begin
          macro_address[k] <= write_request_word[8:0];
        end else if (read_grant & (read_macro == 3'(k))) begin
          macro_address[k] <= read_request_word[8:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_data <= '0;
      macro_lane <= '0;
    end else if (write_request) begin
      macro_data <= write_request_data;
      macro_lane <= 4'b0001 << write_request_lane;
    end
  end

  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {4{macro_data}};
  assign write_mask = {{16{macro_lane[3]}}, {16{macro_lane[2]}}, {16{macro_lane[1]}}, {16{macro_lane[0]}}};

  logic [63:0] read_data [5];

  sram_sp_512x64 u_fdi0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[0]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  sram_sp_512x64 u_fdi1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[1]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  sram_sp_512x64 u_fdi2 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .address(macro_address[2]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[2]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[2])
  );

  sram_sp_512x64 u_fdi3 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write(macro_write[3]),
    .address(macro_address[3]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[3]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[3])
  );

  sram_sp_512x64 u_fdi4 (
    .clk(clk),
    .enable(macro_enable[4]),
    .write(macro_write[4]),
    .address(macro_address[4]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[4]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[4])
  );

  // ---------------------------------------------------------------------------
  // Read return: the word is in read_data two cycles after the macro request
  // ---------------------------------------------------------------------------

  logic [2:0] return_valid;
  logic [2:0] return_macro [3];
  logic [1:0] return_lane [3];
  logic [2:0] return_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_first <= '0;
      for (int i = 0; i < 3; i++) begin
        return_macro[i] <= '0;
        return_lane[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      return_first <= {return_first[1:0], read_request_first};
      return_macro[0] <= read_macro;
      return_lane[0] <= read_request_lane;
      for (int i = 1; i < 3; i++) begin
        return_macro[i] <= return_macro[i-1];
        return_lane[i] <= return_lane[i-1];
      end
    end
  end

  assign read_capture = return_valid[2];

  logic [63:0] return_word;
  logic [15:0] return_carrier;

  always_comb begin
    case (return_macro[2])
      3'd1: return_word = read_data[1];
      3'd2: return_word = read_data[2];
      3'd3: return_word = read_data[3];
      3'd4: return_word = read_data[4];
      default: return_word = read_data[0];
    endcase
  end

  assign return_carrier = return_word[16 * return_lane[2] +: 16];

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deint_valid <= 1'b0;
      deint_carrier <= '0;
      deint_first <= 1'b0;
    end else if (read_capture) begin
      deint_valid <= 1'b1;
      deint_carrier <= return_carrier;
      deint_first <= return_first[2];
    end else if (deint_ready) begin
      deint_valid <= 1'b0;
    end
  end

endmodule
