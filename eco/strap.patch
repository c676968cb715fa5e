ID straps: the IDCODE version and manufacturer fields and the low byte of the APB ID register
come from metal-programmable straps (str_id_strap), at the values that make writes into
rtl/str_id_values.sv from the ID settings. Applied with patch -p1 to a copy of release 1.1's
sources or of revision B's patched copy.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,6 +1,8 @@
 {
   "top": "sorrento_str",
   "files": [
+    "rtl/str_id_values.sv",
+    "rtl/str_id_strap.sv",
     "rtl/str_sync.sv",
     "rtl/str_clock_gate.sv",
     "rtl/str_sample_in.sv",
diff -ruN a/rtl/str_apb_regs.sv b/rtl/str_apb_regs.sv
--- a/rtl/str_apb_regs.sv
+++ b/rtl/str_apb_regs.sv
@@ -309,10 +309,19 @@
         end
     end
 
+    // ID STRAPS
+    // The low byte of the ID register comes from metal straps beside the read mux, so the low
+    // byte of BLOCK_ID is unused and the ID settings give it.
+    logic [7:0] id_revision;
+
+    for (genvar index = 0; index < 8; index++) begin : g_revision
+        str_id_strap #(.SET(str_id_values::REVISION[index])) u_strap (.level(id_revision[index]));
+    end
+
     // READ DATA
     always_comb begin
         case (select)
-            SELECT_ID:     apb_prdata = BLOCK_ID;
+            SELECT_ID:     apb_prdata = {BLOCK_ID[31:8], id_revision};
             SELECT_CTRL:   apb_prdata = {31'd0, ctrl_enable};
             SELECT_RATE:   apb_prdata = {8'd0, rate};
             SELECT_GAIN:   apb_prdata = {29'd0, gain};
diff -ruN a/rtl/str_id_strap.sv b/rtl/str_id_strap.sv
--- a/rtl/str_id_strap.sv
+++ b/rtl/str_id_strap.sv
@@ -0,0 +1,27 @@
+// One ID bit set in metal by joining it to a tie-high or a tie-low cell.
+module str_id_strap #(
+    parameter logic SET = 1'b0
+) (
+    output logic level
+);
+
+    // Both cells are kept, so that a metal-only change can move the bit to the other one. They
+    // are RVT, which keeps them out of the flow's tie repair on the LVT tie cells.
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic high;
+    logic low;
+    /* verilator lint_on UNUSEDSIGNAL */
+
+    (* keep *)
+    TIEHIx1_ASAP7_75t_R u_high (
+        .H (high)
+    );
+
+    (* keep *)
+    TIELOx1_ASAP7_75t_R u_low (
+        .L (low)
+    );
+
+    assign level = SET ? high : low;
+
+endmodule
diff -ruN a/rtl/str_jtag_tap.sv b/rtl/str_jtag_tap.sv
--- a/rtl/str_jtag_tap.sv
+++ b/rtl/str_jtag_tap.sv
@@ -137,6 +137,21 @@
 
     assign status = {done_sync ? bist_fail : 12'd0, done_sync, running_sync};
 
+    // ID STRAPS
+    // The version and manufacturer fields come from metal straps, so that a new revision or
+    // the chip's JEDEC code needs no base-layer change. Only the part number and bit 0 of
+    // IDCODE_VALUE are used; its other bits are overridden by the ID settings.
+    logic [3:0]  id_version;
+    logic [10:0] id_manufacturer;
+
+    for (genvar index = 0; index < 4; index++) begin : g_version
+        str_id_strap #(.SET(str_id_values::VERSION[index])) u_strap (.level(id_version[index]));
+    end
+
+    for (genvar index = 0; index < 11; index++) begin : g_manufacturer
+        str_id_strap #(.SET(str_id_values::MANUFACTURER[index])) u_strap (.level(id_manufacturer[index]));
+    end
+
     // DATA REGISTERS
     // One shift register serves every data register. EXTEST, SAMPLE/PRELOAD, BIST_RUN, BYPASS
     // and every unused code select its bit 0 as the bypass bit.
@@ -145,7 +160,7 @@
     always_ff @(posedge tck) begin
         if (state == CAPTURE_DR) begin
             case (instruction)
-                IDCODE:      data_shift <= IDCODE_VALUE;
+                IDCODE:      data_shift <= {id_version, IDCODE_VALUE[27:12], id_manufacturer, IDCODE_VALUE[0]};
                 BIST_STATUS: data_shift <= {18'd0, status};
                 default:     data_shift <= 32'd0;
             endcase
diff -ruN a/tests/xcheck/run.py b/tests/xcheck/run.py
--- a/tests/xcheck/run.py
+++ b/tests/xcheck/run.py
@@ -124,6 +124,7 @@
     if mutate:
         print("mutation: str_mbist.running has no reset")
     sources.append(CELL_DIR / SEQ_MODEL)
+    sources += [HERE / "tie_high_cell_model.v", HERE / "tie_low_cell_model.v"]
     return sources
 
 
diff -ruN a/tests/xcheck/tie_high_cell_model.v b/tests/xcheck/tie_high_cell_model.v
--- a/tests/xcheck/tie_high_cell_model.v
+++ b/tests/xcheck/tie_high_cell_model.v
@@ -0,0 +1,8 @@
+// Tie-high cell of the ID straps, for the RTL run.
+module TIEHIx1_ASAP7_75t_R (
+    output H
+);
+
+    assign H = 1'b1;
+
+endmodule
diff -ruN a/tests/xcheck/tie_low_cell_model.v b/tests/xcheck/tie_low_cell_model.v
--- a/tests/xcheck/tie_low_cell_model.v
+++ b/tests/xcheck/tie_low_cell_model.v
@@ -0,0 +1,8 @@
+// Tie-low cell of the ID straps, for the RTL run.
+module TIELOx1_ASAP7_75t_R (
+    output L
+);
+
+    assign L = 1'b0;
+
+endmodule
