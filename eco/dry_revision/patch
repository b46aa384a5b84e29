Metal revision 1 of release 1.3: REVISION reads 0x0001_0301.
The reference model does not read REVISION, so the cases stay as they are.

--- a/rtl/cie_pkg.sv
+++ b/rtl/cie_pkg.sv
@@ -23,7 +23,7 @@
   localparam int INCREMENT_BITS = 18;
 
   // base release major and minor, metal revision
-  localparam logic [23:0] REVISION = 24'h01_03_00;
+  localparam logic [23:0] REVISION = 24'h01_03_01;
 
   // parameter load phases and nav-bit memory accesses
   typedef enum logic [1:0] {
