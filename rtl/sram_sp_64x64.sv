// Single-port 64x64 SRAM with falling-edge input registers and BIST compare
module sram_sp_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  // Inputs are launched on the falling edge: the macro's input hold at the slow
  // corner is larger than the clock skew budget, so half a period of margin is used.
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_mask;
  logic        macro_bist_enable;
  logic        macro_bist_access;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [5:0]  macro_bist_address;
  logic        macro_bist_data;

  always_ff @(negedge clk) begin
    macro_enable <= enable;
    macro_write <= enable & write;
    macro_read <= enable & ~write;
    macro_address <= address;
    macro_data <= write_data;
    macro_mask <= write_mask;
    macro_bist_enable <= bist_enable;
    macro_bist_access <= bist_access;
    macro_bist_write <= bist_access & bist_write;
    macro_bist_read <= bist_access & ~bist_write;
    macro_bist_address <= bist_address;
    macro_bist_data <= bist_data;
  end

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(macro_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(macro_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(macro_bist_access),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(macro_bist_read),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN({64{macro_bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // Output register at the pin edge
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // BIST read check, one cycle after read_data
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
    bist_fail <= bist_check_late & (read_data != {64{bist_expect_late}});
  end

endmodule
