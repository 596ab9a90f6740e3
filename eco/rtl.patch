diff -ruN a/rtl/cdc.sv b/rtl/cdc.sv
--- a/rtl/cdc.sv
+++ b/rtl/cdc.sv
@@ -33,6 +33,7 @@
     output logic                      f_cir_busy,
     output logic                      f_evt_spec_done,
     output logic                      f_evt_overrun,
+    output logic                      f_evt_saturated,
     output logic [NOTCHES-1:0]        f_pk_valid,
     output logic [NOTCHES-1:0][8:0]   f_pk_bin,
     output logic [NOTCHES-1:0][24:0]  f_pk_power,
@@ -62,6 +63,7 @@
     input  logic                      cir_busy,
     input  logic                      evt_spec_done,
     input  logic                      evt_overrun,
+    input  logic                      evt_saturated,
     input  logic [NOTCHES-1:0]        pk_valid,
     input  logic [NOTCHES-1:0][8:0]   pk_bin,
     input  logic [NOTCHES-1:0][24:0]  pk_power,
@@ -89,7 +91,10 @@
         logic [NOTCHES-1:0][31:0] amp_val;
     } config_t;
 
+    // The saturation flag leads the bundle, so the held bits of release 1.0
+    // keep their positions.
     typedef struct packed {
+        logic                     cir_saturated;
         logic                     spec_busy;
         logic                     cir_busy;
         logic                     spec_done;
@@ -263,15 +268,18 @@
     logic    status_land;
     logic    spec_done_pending;
     logic    overrun_pending;
+    logic    saturated_pending;
 
     // hold events until a status transfer takes them
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             spec_done_pending <= 1'b0;
             overrun_pending   <= 1'b0;
+            saturated_pending <= 1'b0;
         end else begin
             spec_done_pending <= ~status_taken & (spec_done_pending | evt_spec_done);
             overrun_pending   <= ~status_taken & (overrun_pending | evt_overrun);
+            saturated_pending <= ~status_taken & (saturated_pending | evt_saturated);
         end
     end
 
@@ -279,6 +287,7 @@
     assign status_bundle.cir_busy  = cir_busy;
     assign status_bundle.spec_done = spec_done_pending | evt_spec_done;
     assign status_bundle.overrun   = overrun_pending | evt_overrun;
+    assign status_bundle.cir_saturated = saturated_pending | evt_saturated;
     assign status_bundle.pk_valid  = pk_valid;
     assign status_bundle.pk_bin    = pk_bin;
     assign status_bundle.pk_power  = pk_power;
@@ -342,9 +351,11 @@
         if (!fab_rst_n) begin
             f_evt_spec_done <= 1'b0;
             f_evt_overrun   <= 1'b0;
+            f_evt_saturated <= 1'b0;
         end else begin
             f_evt_spec_done <= status_land & status_held.spec_done;
             f_evt_overrun   <= status_land & status_held.overrun;
+            f_evt_saturated <= status_land & status_held.cir_saturated;
         end
     end
 
diff -ruN a/rtl/cir_accum.sv b/rtl/cir_accum.sv
--- a/rtl/cir_accum.sv
+++ b/rtl/cir_accum.sv
@@ -12,6 +12,7 @@
     input  logic              configured,
     input  logic [9:0]        cfg_cir_symbols,
     output logic              cir_busy,
+    output logic              evt_saturated,
     output logic              res_first,
     output logic              res_add,
     output logic              res_word,
@@ -87,6 +88,8 @@
     logic [63:0] sample_wait;
     logic [63:0] sample_add;
     logic [3:0][31:0] sum;
+    logic [3:0]  overflow;
+    logic [3:0]  lane_saturated;
 
     // decode the receiver events
     assign accumulating = state == ACCUMULATE;
@@ -273,6 +276,19 @@
         assign new_q = 17'(old_q) + 17'(signed'(sample_add[16*lane+8 +: 8]));
 
         assign sum[lane] = {saturate(new_q), saturate(new_i)};
+        assign overflow[lane] = (new_i[16] != new_i[15]) | (new_q[16] != new_q[15]);
+    end
+
+    // Flag a written add that saturates. Each lane keeps its own flag flop,
+    // as the lanes sit at banks far apart, and the flags join a cycle later.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lane_saturated <= '0;
+            evt_saturated  <= 1'b0;
+        end else begin
+            lane_saturated <= overflow & {4{add_write}};
+            evt_saturated  <= |lane_saturated;
+        end
     end
 
     // share port A between the accumulation and the regenerator
diff -ruN a/rtl/nbis.sv b/rtl/nbis.sv
--- a/rtl/nbis.sv
+++ b/rtl/nbis.sv
@@ -82,6 +82,7 @@
     logic                       spec_done;
     logic                       cir_busy;
     logic                       evt_overrun;
+    logic                       evt_saturated;
     logic [NOTCHES-1:0]         pk_valid;
     logic [NOTCHES-1:0][8:0]    pk_bin;
     logic [NOTCHES-1:0][24:0]   pk_power;
@@ -334,6 +335,7 @@
         .configured      (configured),
         .cfg_cir_symbols (cfg_cir_symbols),
         .cir_busy        (cir_busy),
+        .evt_saturated   (evt_saturated),
         .res_first       (res_first),
         .res_add         (res_add),
         .res_word        (res_word),
@@ -436,6 +438,7 @@
     logic                       f_cir_busy;
     logic                       f_evt_spec_done;
     logic                       f_evt_overrun;
+    logic                       f_evt_saturated;
     logic [NOTCHES-1:0]         f_pk_valid;
     logic [NOTCHES-1:0][8:0]    f_pk_bin;
     logic [NOTCHES-1:0][24:0]   f_pk_power;
@@ -484,6 +487,7 @@
         .cir_busy      (f_cir_busy),
         .evt_spec_done (f_evt_spec_done),
         .evt_overrun   (f_evt_overrun),
+        .evt_saturated (f_evt_saturated),
         .pk_valid      (f_pk_valid),
         .pk_bin        (f_pk_bin),
         .pk_power      (f_pk_power),
@@ -525,6 +529,7 @@
         .f_cir_busy      (f_cir_busy),
         .f_evt_spec_done (f_evt_spec_done),
         .f_evt_overrun   (f_evt_overrun),
+        .f_evt_saturated (f_evt_saturated),
         .f_pk_valid      (f_pk_valid),
         .f_pk_bin        (f_pk_bin),
         .f_pk_power      (f_pk_power),
@@ -552,6 +557,7 @@
         .cir_busy        (cir_busy),
         .evt_spec_done   (spec_done),
         .evt_overrun     (evt_overrun),
+        .evt_saturated   (evt_saturated),
         .pk_valid        (pk_valid),
         .pk_bin          (pk_bin),
         .pk_power        (pk_power),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -46,6 +46,7 @@
     input  logic                      cir_busy,
     input  logic                      evt_spec_done,
     input  logic                      evt_overrun,
+    input  logic                      evt_saturated,
     input  logic [NOTCHES-1:0]        pk_valid,
     input  logic [NOTCHES-1:0][8:0]   pk_bin,
     input  logic [NOTCHES-1:0][24:0]  pk_power,
@@ -153,31 +154,34 @@
     // store the configuration
     logic irq_enable_done;
     logic irq_enable_overrun;
+    logic irq_enable_saturated;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            hunt_start         <= 1'b0;
-            auto_pick          <= 1'b0;
-            irq_enable_done    <= 1'b0;
-            irq_enable_overrun <= 1'b0;
-            threshold          <= 32'h0010_0000;
-            cir_symbols        <= 10'd63;
-            loop_step          <= 5'd4;
-            loop_en            <= 1'b0;
-            enable             <= '0;
-            fixed              <= '0;
-            adapt              <= '0;
-            mu                 <= {NOTCHES{5'd12}};
-            freq_val           <= '0;
-            amp_val            <= '0;
+            hunt_start           <= 1'b0;
+            auto_pick            <= 1'b0;
+            irq_enable_done      <= 1'b0;
+            irq_enable_overrun   <= 1'b0;
+            irq_enable_saturated <= 1'b0;
+            threshold            <= 32'h0010_0000;
+            cir_symbols          <= 10'd63;
+            loop_step            <= 5'd4;
+            loop_en              <= 1'b0;
+            enable               <= '0;
+            fixed                <= '0;
+            adapt                <= '0;
+            mu                   <= {NOTCHES{5'd12}};
+            freq_val             <= '0;
+            amp_val              <= '0;
         end else begin
             if (write_ctrl) begin
                 hunt_start <= ahb_hwdata[0];
                 auto_pick  <= ahb_hwdata[1];
             end
             if (write_irq_enable) begin
-                irq_enable_done    <= ahb_hwdata[1];
-                irq_enable_overrun <= ahb_hwdata[3];
+                irq_enable_done      <= ahb_hwdata[1];
+                irq_enable_overrun   <= ahb_hwdata[3];
+                irq_enable_saturated <= ahb_hwdata[6];
             end
             if (write_threshold) begin
                 threshold <= ahb_hwdata;
@@ -261,11 +265,13 @@
     // hold status events, an event wins over a clear in the same cycle
     logic spectrum_done;
     logic overrun;
+    logic cir_saturated;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             spectrum_done <= 1'b0;
             overrun       <= 1'b0;
+            cir_saturated <= 1'b0;
         end else begin
             if (!core_ready) begin
                 spectrum_done <= 1'b0;
@@ -282,6 +288,14 @@
             end else if (write_status & ahb_hwdata[3]) begin
                 overrun <= 1'b0;
             end
+
+            if (!core_ready) begin
+                cir_saturated <= 1'b0;
+            end else if (evt_saturated) begin
+                cir_saturated <= 1'b1;
+            end else if (write_status & ahb_hwdata[6]) begin
+                cir_saturated <= 1'b0;
+            end
         end
     end
 
@@ -290,14 +304,14 @@
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= (spectrum_done & irq_enable_done) | (overrun & irq_enable_overrun);
+            irq <= (spectrum_done & irq_enable_done) | (overrun & irq_enable_overrun) | (cir_saturated & core_ready & irq_enable_saturated);
         end
     end
 
     // select read data, core values read as zero until the core is ready
     logic [31:0] status_word;
 
-    assign status_word = {26'd0, cfg_send, core_ready, overrun, cir_busy & core_ready, spectrum_done, spec_busy & core_ready};
+    assign status_word = {25'd0, cir_saturated & core_ready, cfg_send, core_ready, overrun, cir_busy & core_ready, spectrum_done, spec_busy & core_ready};
 
     always_comb begin
         ahb_hrdata = '0;
@@ -305,7 +319,7 @@
             ADDR_ID:          ahb_hrdata = ID_VALUE;
             ADDR_CTRL:        ahb_hrdata = {30'd0, auto_pick, hunt_start};
             ADDR_STATUS:      ahb_hrdata = status_word;
-            ADDR_IRQ_ENABLE:  ahb_hrdata = {28'd0, irq_enable_overrun, 1'b0, irq_enable_done, 1'b0};
+            ADDR_IRQ_ENABLE:  ahb_hrdata = {25'd0, irq_enable_saturated, 2'd0, irq_enable_overrun, 1'b0, irq_enable_done, 1'b0};
             ADDR_THRESHOLD:   ahb_hrdata = threshold;
             ADDR_CIR_SYMBOLS: ahb_hrdata = {22'd0, cir_symbols};
             ADDR_LOOP:        ahb_hrdata = {23'd0, loop_en, 3'd0, loop_step};
