// Start state of the outer codec's byte output, and the frame of every byte it hands on
module outer_start_check (
  input logic             clk,
  input logic             rst_n,
  input logic             output_issue,
  input logic [1:0]       output_layer,
  input logic [3:0]       last_frame [3],
  input logic [19:0]      last_position [3],
  input logic [7:0]       lag [3],
  input logic [2:0][19:0] frame_bytes,
  input logic             byte_valid,
  input logic             byte_ready,
  input logic [1:0]       byte_layer,
  input logic [3:0]       byte_frame,
  input logic [19:0]      byte_position
);

  int          checked = 0;
  int          wrong = 0;
  bit          expected_valid = 0;
  logic [1:0]  expected_layer;
  logic [3:0]  expected_frame;
  int          expected_position;

  // +start_negative: output_position starts at -1 with output_read_layer on layer C,
  // which the test leaves off, so that frame_bytes gives 0 for it
  initial begin
    if ($test$plusargs("start_negative")) begin
      #1;
      oleander_tb.dut.u_regen_core.u_outer_codec.output_position = '1;
      oleander_tb.dut.u_regen_core.u_outer_codec.output_read_layer = 2'd2;
      $display("outer_start: output_position -1 and output_read_layer 2 at the start");
    end
  end

  // Position 2447 + lag bytes before the layer's last arrival, brought into the frame
  always @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 0;
    end else begin
      if (byte_valid && byte_ready && expected_valid) begin
        checked++;
        if (byte_layer != expected_layer || byte_frame != expected_frame || int'(byte_position) != expected_position) begin
          wrong++;
          if (wrong <= 10) begin
            $display("ERROR outer_start at %0.3f ns: byte of layer %0d at frame %0d position %0d, expected layer %0d frame %0d position %0d",
                     $realtime, byte_layer, byte_frame, byte_position, expected_layer, expected_frame, expected_position);
          end
        end
        expected_valid <= 0;
      end
      if (output_issue) begin
        int position;
        logic [3:0] frame;
        position = int'(last_position[output_layer]) - 2447 - int'(lag[output_layer]);
        frame = last_frame[output_layer];
        while (position < 0 && frame_bytes[output_layer] != 0) begin
          position += int'(frame_bytes[output_layer]);
          frame--;
        end
        expected_layer <= output_layer;
        expected_frame <= frame;
        expected_position <= position;
        expected_valid <= 1;
      end
    end
  end

  final begin
    if (checked == 0) begin
      $display("DIRECTED FAIL: outer_start saw no byte");
    end else if (wrong != 0) begin
      $display("DIRECTED FAIL: outer_start %0d of %0d bytes with a wrong frame or position", wrong, checked);
    end else begin
      $display("DIRECTED PASS: outer_start %0d bytes", checked);
    end
  end

endmodule

bind outer_codec outer_start_check u_outer_start_check (.*);
