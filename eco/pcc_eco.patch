diff -ruN a/rtl/pcc.sv b/rtl/pcc.sv
--- a/rtl/pcc.sv
+++ b/rtl/pcc.sv
@@ -433,6 +433,7 @@
     .smooth           (smooth),
     .freeze           (freeze),
     .leak             (leak),
+    .threshold        (adapt[15:12]),
     .frac             (frac_applied),
     .exp_x            (exp_x),
     .exp_r            (exp_r),
diff -ruN a/rtl/pcc_bin_processor.sv b/rtl/pcc_bin_processor.sv
--- a/rtl/pcc_bin_processor.sv
+++ b/rtl/pcc_bin_processor.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]  smooth,
   input  logic        freeze,
   input  logic [2:0]  leak,
+  input  logic [3:0]  threshold,       // ADAPT[15:12], changes only at a block boundary
   input  logic [7:0]  frac,            // signed
   input  logic [7:0]  exp_x,           // signed
   input  logic [7:0]  exp_r,           // signed
@@ -714,6 +715,8 @@
     .alignment    (alignment),
     .leak         (leak_active),
     .freeze       (freeze_active),
+    .power        ({weight_data[39:32], weight_data[7:0]}),
+    .threshold    (threshold),
     .updated_real (weight_real),
     .updated_imag (weight_imag)
   );
diff -ruN a/rtl/pcc_config_parser.sv b/rtl/pcc_config_parser.sv
--- a/rtl/pcc_config_parser.sv
+++ b/rtl/pcc_config_parser.sv
@@ -235,7 +235,7 @@
   logic        doppler_high_clock;
   logic        delay_clock;
   logic        frac_clock;
-  logic [11:0] adapt_fields;     // ADAPT[11:0], reset STEP 4 and SMOOTH 4
+  logic [15:0] adapt_fields;     // ADAPT, reset STEP 4 and SMOOTH 4
   logic [15:0] doppler_low;
   logic [15:0] doppler_high;
 
@@ -279,9 +279,9 @@
 
   always_ff @(posedge adapt_clock or negedge rst_n) begin
     if (!rst_n) begin
-      adapt_fields <= 12'h044;
+      adapt_fields <= 16'h0044;
     end else begin
-      adapt_fields <= adapt_value[11:0];
+      adapt_fields <= adapt_value;
     end
   end
 
@@ -317,7 +317,7 @@
     end
   end
 
-  assign adapt = {4'd0, adapt_fields};
+  assign adapt = adapt_fields;
   assign doppler_rate = {doppler_high, doppler_low};
 
   // DROPPED FLAG
diff -ruN a/rtl/pcc_weight_update.sv b/rtl/pcc_weight_update.sv
--- a/rtl/pcc_weight_update.sv
+++ b/rtl/pcc_weight_update.sv
@@ -10,6 +10,8 @@
   input  logic [8:0]  alignment,       // a = eGc + 22 - STEP, signed, stable over the pass
   input  logic [2:0]  leak,            // stable over the pass
   input  logic        freeze,          // stable over the pass
+  input  logic [15:0] power,           // P of the bin, held over both parts
+  input  logic [3:0]  threshold,       // 0 never skips
   output logic [23:0] updated_real,    // two cycles after in_valid
   output logic [23:0] updated_imag
 );
@@ -47,6 +49,29 @@
     end
   end
 
+  // SKIP DECISION
+  // A skipped bin takes the freeze path, so its weight is written back as
+  // read. The threshold is not copied at the start of the pass, because it
+  // changes only at a block boundary, and a pass C that runs over one is
+  // aborted before a weight computed with the new value is written.
+  logic [3:0]         mantissa_lead;
+  logic               mantissa_zero;
+  logic [5:0]         lead_position;   // L of a nonzero P
+  logic               skip;
+
+  always_comb begin
+    mantissa_lead = 4'd0;
+    for (int i = 1; i < 12; i++) begin
+      if (power[i]) begin
+        mantissa_lead = 4'(i);
+      end
+    end
+  end
+
+  assign mantissa_zero = (power[11:0] == 12'd0);
+  assign lead_position = 6'(mantissa_lead) + 6'(2 * power[15:12]);
+  assign skip = (threshold != 4'd0) & (mantissa_zero | (lead_position < 6'(threshold)));
+
   // STAGE 1: ALIGN THE GRADIENT, FORM THE LEAK AND COMPRESS
   // A left shift is cut at 2**25, which still saturates the sum with the
   // right sign. A right shift rounds as the shifted value plus the last bit
@@ -79,7 +104,7 @@
   assign shifted_down = $signed({gradient_value[15], gradient_value, 1'b0}) >>> right_shift;
 
   always_comb begin
-    if (freeze_held) begin
+    if (freeze_held | skip) begin
       aligned = '0;
       aligned_round = 1'b0;
     end else if (align_down) begin
@@ -91,7 +116,7 @@
     end
   end
 
-  assign leak_shifted = leak_off ? 25'sd0 : $signed({weight_value, 1'b0}) >>> leak_shift;
+  assign leak_shifted = (leak_off | skip) ? 25'sd0 : $signed({weight_value, 1'b0}) >>> leak_shift;
 
   assign addend_weight = 28'(weight_value);
   assign addend_gradient = 28'(aligned);
