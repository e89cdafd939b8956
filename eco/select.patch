# ============================================================================
# select.patch
# Duty-balanced core clock select with scan cut
# ============================================================================
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -41,6 +41,7 @@
   logic enable_b;
   logic gated_a;
   logic gated_b;
+  logic scan_mode_n;
 
   // Side A, on pll_a
   sync_cell #(.STAGES(2)) u_select_sync_a (
@@ -82,17 +83,17 @@
     pass_b   <= pass_b ^ (owner_b && !select_b && !enable_b);
   end
 
-  clock_gate u_gate_a (
+  pll_gate u_gate_a (
     .clk         (pll_a_clk),
     .enable      (enable_a),
-    .test_enable (1'b0),
+    .scan_mode_n (scan_mode_n),
     .gated_clk   (gated_a)
   );
 
-  clock_gate u_gate_b (
+  pll_gate u_gate_b (
     .clk         (pll_b_clk),
     .enable      (enable_b),
-    .test_enable (1'b0),
+    .scan_mode_n (scan_mode_n),
     .gated_clk   (gated_b)
   );
 
@@ -100,14 +101,15 @@
   // Core clock selection and test clock mux
   // ==========================================================================
 
-  // The OR of the gated PLL clocks and the core test mux are one cell, so
-  // the root of the core tree lies one cell after the PLL clock gates.
+  // The root of the core tree lies two inverting cells after the PLL clock
+  // gates. The select also gives the inverted scan_mode that cuts the gates.
   clock_select u_core_mux (
-    .gated_a   (gated_a),
-    .gated_b   (gated_b),
-    .scan_clk  (scan_clk),
-    .scan_mode (scan_mode),
-    .clk_out   (core_clk)
+    .gated_a     (gated_a),
+    .gated_b     (gated_b),
+    .scan_clk    (scan_clk),
+    .scan_mode   (scan_mode),
+    .scan_mode_n (scan_mode_n),
+    .clk_out     (core_clk)
   );
 
   // ==========================================================================
--- a/rtl/clock_select.sv
+++ b/rtl/clock_select.sv
@@ -1,22 +1,26 @@
 // ============================================================================
 // clock_select.sv
-// Core clock selection of kit cells: PLL OR and test mux in one cell
+// Core clock select: PLL NOR and scan NAND
 // ============================================================================
 
-// The two gated PLL clocks and the scan clock meet in one AND-OR cell, so
-// that a single cell lies between the PLL clock gates and the root of the
-// core tree. The PLL legs pass when scan_mode is low and the scan leg when it
-// is high, as an OR of the gated PLL clocks followed by a two-input mux would.
+// The PLL legs pass through two matched inverting stages, a NOR of the gated
+// PLL clocks and then a NAND with the scan leg. Their sizes are chosen so that
+// the rise and fall delays from the PLL pin to the root cancel with the
+// specified driver on the PLL pin, which keeps the PLL duty cycle at the root.
+// The scan leg passes while scan_mode is high, when the PLL clock gates are
+// held off through scan_mode_n.
 
 module clock_select (
   input  logic gated_a,
   input  logic gated_b,
   input  logic scan_clk,
   input  logic scan_mode,
+  output logic scan_mode_n,
   output logic clk_out
 );
 
-  logic scan_mode_n;
+  logic pll_n;
+  logic scan_n;
 
   // The select inverter is off the clock path
   INVx1_ASAP7_75t_SL u_select_inv (
@@ -24,16 +28,25 @@
     .Y (scan_mode_n)
   );
 
-  // Both PLL legs use the same kind of input pair, so the two clocks see
-  // matched delay
-  AO222x2_ASAP7_75t_SL u_out (
-    .A1 (gated_a),
-    .A2 (scan_mode_n),
-    .B1 (gated_b),
-    .B2 (scan_mode_n),
-    .C1 (scan_clk),
-    .C2 (scan_mode),
-    .Y  (clk_out)
+  // PLL legs
+  NOR2x1p5_ASAP7_75t_L u_or (
+    .A (gated_a),
+    .B (gated_b),
+    .Y (pll_n)
+  );
+
+  // Scan leg
+  NAND2x2_ASAP7_75t_SL u_scan_gate (
+    .A (scan_clk),
+    .B (scan_mode),
+    .Y (scan_n)
+  );
+
+  // Core clock root
+  NAND2x1p5_ASAP7_75t_SL u_out (
+    .A (scan_n),
+    .B (pll_n),
+    .Y (clk_out)
   );
 
 endmodule
--- /dev/null
+++ b/rtl/pll_gate.sv
@@ -0,0 +1,31 @@
+// ============================================================================
+// pll_gate.sv
+// PLL clock gate with the scan cut on its enable
+// ============================================================================
+
+module pll_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_mode_n,
+  output logic gated_clk
+);
+
+  logic enable_cut;
+
+  // The cut sits on the gate's enable, after the select synchronizer, so the
+  // leg stops within a cycle of scan_mode rising. Cut at the request, it would
+  // run on through the synchronizer for up to three cycles.
+  AND2x2_ASAP7_75t_SL u_cut (
+    .A (enable),
+    .B (scan_mode_n),
+    .Y (enable_cut)
+  );
+
+  ICGx4DC_ASAP7_75t_SL u_icg (
+    .CLK  (clk),
+    .ENA  (enable_cut),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
