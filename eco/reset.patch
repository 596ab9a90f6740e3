--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -91,6 +91,19 @@
         response = ahb_hresp;
     endtask
 
+    // Check a register read after the release: OKAY, known, bit 6 clear
+    task automatic check_register(input string name, input logic [31:0] data, input logic ready,
+                                  input logic response);
+        checks++;
+        if ($isunknown(data) || ready !== 1'b1 || response !== 1'b0 || data[6] !== 1'b0) begin
+            failures++;
+            $display("FAIL %s read after release: data %h ready %b response %b, expected known data with bit 6 clear",
+                     name, data, ready, response);
+        end else begin
+            $display("reset: %s reads %h", name, data);
+        end
+    endtask
+
     // Watch the controls at every core edge once the check is armed
     logic watching = 1'b0;
     always @(negedge core_clk) if (watching) check_controls("core cycle");
@@ -144,8 +157,12 @@
         end else begin
             $display("reset: ID reads %h after %0d core cycles", data, release_cycles);
         end
+
+        // Read STATUS and IRQ_ENABLE, whose bit 6 is cir_saturated
         ahb_read(12'h00C, data, ready, response);
-        $display("reset: STATUS reads %h", data);
+        check_register("STATUS", data, ready, response);
+        ahb_read(12'h010, data, ready, response);
+        check_register("IRQ_ENABLE", data, ready, response);
         watching = 1'b0;
 
         $display("reset: %0d checks, %0d failed", checks, failures);
