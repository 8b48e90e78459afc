Metal-only ECO for release 2.1: reset values of the 1.1875 GHz grade (review row DR-41)

At 0.8421 ns the registers' reset values give shorter times than at 1.0625 GHz. With
CPL_TIMEOUT at 65,536, tag allocation waits 81,920 cycles after core_rst_n (69.0 us), so a
completion that a host returns between 69.0 and 77.1 us after a core reset can land in a new
read. CPL_TIMEOUT now resets to 73,248 (0x1_1E20), which keeps the tag timeout at 61.7 to
77.1 us and the wait at 91,560 cycles (77.1 us), and CRS_THRESHOLD to 18,312 (0x4788), which
keeps CRS at 15.4 us. Only these ten reset bits change (0 to 1), so the change is made on the
grade's base layout in spare cells and metal. Release 1.2 keeps its values.

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -160,8 +160,8 @@
     if (reset) begin
       shadow_loaded <= 1'b0;
       req_id        <= 16'h0100;
-      cpl_timeout   <= 24'h01_0000;
-      crs_threshold <= 24'h00_4000;
+      cpl_timeout   <= 24'h01_1E20;
+      crs_threshold <= 24'h00_4788;
       max_payload   <= 2'd1;
       cap_dword0    <= 8'h1C;
       cap_dword1    <= 8'h1C;
