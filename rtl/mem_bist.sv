// Memory BIST: March C- over all 14 macros at once.
// One address counter and one operation stream serve every macro. A macro takes part in
// an access only while the address lies inside its depth, and each wrapper compares its
// own read data and returns a fail pulse, which is kept here per macro.
module mem_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [13:0] fail_map,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  output logic        bist_access_512,
  output logic        bist_access_256,
  output logic        bist_access_64,
  input  logic [13:0] bist_fail
);

  // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // Cycles for the last read check to come back from the wrappers
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       running;
  logic       draining;
  logic [2:0] drain_count;

  logic element_has_two_ops;
  logic element_descends;
  logic read_value;
  logic address_last;

  assign element_has_two_ops = (element != 3'd0) & (element != ELEMENT_LAST);
  assign element_descends = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign address_last = element_descends ? (address == 9'd0) : (address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (start & ~busy) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (running) begin
      if (element_has_two_ops & ~second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (address_last) begin
          if (element == ELEMENT_LAST) begin
            running <= 1'b0;
            draining <= 1'b1;
            drain_count <= DRAIN_CYCLES;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
          end
        end else if (element_descends) begin
          address <= address - 9'd1;
        end else begin
          address <= address + 9'd1;
        end
      end
    end else if (draining) begin
      if (drain_count == 3'd0) begin
        draining <= 1'b0;
      end else begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  assign busy = running | draining;

  // Operation of this cycle: the first op of an element is a read except in the first
  // element; the second op is a write of the inverse.
  logic op_write;
  logic op_data;

  always_comb begin
    if (element == 3'd0) begin
      op_write = 1'b1;
      op_data = 1'b0;
    end else if (second_op) begin
      op_write = 1'b1;
      op_data = ~read_value;
    end else begin
      op_write = 1'b0;
      op_data = read_value;
    end
  end

  // Registered outputs, since the wrappers capture them on the falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      bist_access_512 <= 1'b0;
      bist_access_256 <= 1'b0;
      bist_access_64 <= 1'b0;
    end else begin
      bist_enable <= busy | (start & ~busy);
      bist_write <= op_write;
      bist_address <= address;
      bist_data <= op_data;
      bist_access_512 <= running;
      bist_access_256 <= running & ~address[8];
      bist_access_64 <= running & (address[8:6] == 3'd0);
    end
  end

  // Results, kept until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
      done <= 1'b0;
    end else if (start & ~busy) begin
      fail_map <= '0;
      done <= 1'b0;
    end else begin
      fail_map <= fail_map | bist_fail;
      if (draining & (drain_count == 3'd0)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
