// Gray-pointer FIFO between two asynchronous clocks
//
// Each side keeps a binary and a Gray pointer one bit wider than the address.
// Only the Gray pointers cross, through sync_2ff, and a word is read only after
// the synchronized write pointer shows it, so the storage needs no synchronizer.
// read_data is the word at the head, valid while read_empty is low.
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDRESS_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int TOP = ADDRESS_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer
  logic [TOP:0] write_binary;
  logic [TOP:0] write_gray;
  logic [TOP:0] write_binary_next;
  logic [TOP:0] write_gray_next;
  logic [TOP:0] read_gray_synced;
  logic [TOP:0] read_gray_full;
  logic         write_push;

  assign write_push = write_enable & ~write_full;
  assign write_binary_next = write_binary + {{TOP{1'b0}}, write_push};
  assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;

  // Full when the write pointer has lapped the read pointer once
  assign read_gray_full = {~read_gray_synced[TOP:TOP-1], read_gray_synced[TOP-2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= (write_gray_next == read_gray_full);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[TOP-1:0]] <= write_data;
    end
  end

  // Read pointer
  logic [TOP:0] read_binary;
  logic [TOP:0] read_gray;
  logic [TOP:0] read_binary_next;
  logic [TOP:0] read_gray_next;
  logic [TOP:0] write_gray_synced;
  logic         read_pop;

  assign read_pop = read_enable & ~read_empty;
  assign read_binary_next = read_binary + {{TOP{1'b0}}, read_pop};
  assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty <= (read_gray_next == write_gray_synced);
    end
  end

  assign read_data = storage[read_binary[TOP-1:0]];

  // Pointer synchronizers
  for (genvar i = 0; i <= TOP; i++) begin : g_sync
    sync_2ff u_read_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .data_in(read_gray[i]),
      .data_out(read_gray_synced[i])
    );

    sync_2ff u_write_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .data_in(write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

endmodule
