Release 1.1: STATUS[7:4] REVISION reads 1, for patch -p1 on a copy of the sources

--- a/rtl/gse_pkg.sv
+++ b/rtl/gse_pkg.sv
@@ -70,6 +70,11 @@
   localparam int STATUS_PENDING    = 0;
   localparam int STATUS_CORE_RESET = 1;
   localparam int STATUS_CONFIGURED = 2;
+  localparam int STATUS_REVISION   = 4;
+
+  // Metal revision of the block, read in STATUS
+  localparam int         REVISION_BITS = 4;
+  localparam logic [3:0] REVISION      = 4'd1;
 
   localparam logic [CUTOFF_BITS-1:0] CUTOFF_MAX     = 19'h40000;
   localparam logic [CUTOFF_BITS-1:0] CUTOFF_DEFAULT = 19'h40000;
--- a/rtl/gse_ahb_regs.sv
+++ b/rtl/gse_ahb_regs.sv
@@ -247,6 +247,7 @@
         hrdata[STATUS_PENDING]    = commit_pending;
         hrdata[STATUS_CORE_RESET] = status_core_reset;
         hrdata[STATUS_CONFIGURED] = status_configured;
+        hrdata[STATUS_REVISION +: REVISION_BITS] = REVISION;
       end
       default: begin
         hrdata = '0;
--- a/model/gse_model.sv
+++ b/model/gse_model.sv
@@ -51,7 +51,7 @@
   // Status register
   // ==========================================================================
 
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   function automatic logic [31:0] status_value(bit pending, bit core_reset, bit configured);
     return {24'b0, METAL_REVISION, 1'b0, configured, core_reset, pending};
