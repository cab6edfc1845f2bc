Outer codec: the output position wraps only while a byte is under way, so a
negative power-up value no longer overrides the frame of the first byte (W8).

--- a/rtl/outer_codec.sv
+++ b/rtl/outer_codec.sv
@@ -1210,9 +1210,11 @@
       output_lag <= lag[output_layer];
       output_frame <= last_frame[output_layer];
     end
+    // Wrap only the byte under way. output_position has no reset, and a negative start
+    // value would otherwise keep the wrap step running and replace the frame load above.
     if (output_pipe[0]) begin
       output_position <= $signed({1'b0, output_base}) - 21'sd2447 - $signed({13'd0, output_lag});
-    end else if (output_position < 0) begin
+    end else if ((output_pipe[2:1] != 2'b00) && (output_position < 0)) begin
       output_position <= output_position + $signed({1'b0, frame_bytes[output_read_layer]});
       output_frame <= output_frame - 4'd1;
     end
