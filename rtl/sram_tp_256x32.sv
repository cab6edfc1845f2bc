// Two-port 256x32 SRAM with falling-edge input registers and BIST compare
module sram_tp_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_write_mask,
  output logic [31:0] b_read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  // Inputs are launched on the falling edge: the macro's input hold at the slow
  // corner is larger than the clock skew budget, so half a period of margin is used.
  logic        a_macro_enable;
  logic        a_macro_write;
  logic        a_macro_read;
  logic [7:0]  a_macro_address;
  logic [31:0] a_macro_data;
  logic [31:0] a_macro_mask;
  logic        b_macro_enable;
  logic        b_macro_write;
  logic        b_macro_read;
  logic [7:0]  b_macro_address;
  logic [31:0] b_macro_data;
  logic [31:0] b_macro_mask;
  logic        macro_bist_enable;
  logic        macro_bist_access;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [7:0]  macro_bist_address;
  logic        macro_bist_data;

  always_ff @(negedge clk) begin
    a_macro_enable <= a_enable;
    a_macro_write <= a_enable & a_write;
    a_macro_read <= a_enable & ~a_write;
    a_macro_address <= a_address;
    a_macro_data <= a_write_data;
    a_macro_mask <= a_write_mask;
    b_macro_enable <= b_enable;
    b_macro_write <= b_enable & b_write;
    b_macro_read <= b_enable & ~b_write;
    b_macro_address <= b_address;
    b_macro_data <= b_write_data;
    b_macro_mask <= b_write_mask;
    macro_bist_enable <= bist_enable;
    macro_bist_access <= bist_access;
    macro_bist_write <= bist_access & bist_write;
    macro_bist_read <= bist_access & ~bist_write;
    macro_bist_address <= bist_address;
    macro_bist_data <= bist_data;
  end

  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  // BIST writes through port A and reads through both ports at once
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_macro_enable),
    .A_WEN(a_macro_write),
    .A_REN(a_macro_read),
    .A_ADDR(a_macro_address),
    .A_DIN(a_macro_data),
    .A_DLY(1'b1),
    .A_DOUT(a_macro_dout),
    .A_BM(a_macro_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(macro_bist_access),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(macro_bist_read),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN({32{macro_bist_data}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_macro_enable),
    .B_WEN(b_macro_write),
    .B_REN(b_macro_read),
    .B_ADDR(b_macro_address),
    .B_DIN(b_macro_data),
    .B_DLY(1'b1),
    .B_DOUT(b_macro_dout),
    .B_BM(b_macro_mask),
    .B_BIST_CLK(clk),
    .B_BIST_EN(macro_bist_enable),
    .B_BIST_MEN(macro_bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(macro_bist_read),
    .B_BIST_ADDR(macro_bist_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // Output registers at the pin edge
  always_ff @(posedge clk) begin
    a_read_data <= a_macro_dout;
    b_read_data <= b_macro_dout;
  end

  // BIST read check on both ports, one cycle after the read data
  logic bist_check;
  logic bist_expect;
  logic bist_check_late;
  logic bist_expect_late;

  always_ff @(posedge clk) begin
    bist_check <= macro_bist_read;
    bist_expect <= macro_bist_data;
    bist_check_late <= bist_check;
    bist_expect_late <= bist_expect;
  end

  always_ff @(posedge clk) begin
    bist_fail <= bist_check_late & ((a_read_data != {32{bist_expect_late}}) | (b_read_data != {32{bist_expect_late}}));
  end

endmodule
