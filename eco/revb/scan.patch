Revision B: scan-sim reads the ECO's final database, whose chains hold the hold repair's delay cells: the tracer sees through them, and the script finds its files beside itself in the copy.

diff -ru a/tests/scan/scan_sim.sh b/tests/scan/scan_sim.sh
--- a/tests/scan/scan_sim.sh
+++ b/tests/scan/scan_sim.sh
@@ -5,6 +5,7 @@
 database=$1
 chains=$2
 work=$3
+here=$(dirname "$0")
 
 fail() {
   echo "SCAN FAIL $*"
@@ -22,7 +23,7 @@
   || fail "no netlist or tester outputs from $database, see $work/netlist.log"
 read_db $database
 write_verilog $work/placed.v
-source tests/scan/tester_outputs.tcl
+source $here/tester_outputs.tcl
 exit
 EOF_TCL
 [ -s "$work/placed.v" ] || fail "no netlist from $database, see $work/netlist.log"
@@ -52,7 +53,7 @@
 sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
   -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
-  tests/scan/scan_shift_tb.sv tests/scan/scan_models.v "$work/cells.v" "$work/placed.v" \
+  "$here/scan_shift_tb.sv" "$here/scan_models.v" "$work/cells.v" "$work/placed.v" \
   "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" \
   "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
   "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
diff -ru a/tests/scan/tester_outputs.tcl b/tests/scan/tester_outputs.tcl
--- a/tests/scan/tester_outputs.tcl
+++ b/tests/scan/tester_outputs.tcl
@@ -2,7 +2,8 @@
 
 set block [ord::get_db_block]
 
-# The instance that drives a net, seen through buffers.
+# The instance that drives a net, seen through buffers and the hold repair's delay
+# cells, which a final database has in its chains.
 proc source_of { net } {
   while { 1 } {
     set driver ""
@@ -14,7 +15,8 @@
     if { $driver == "" } {
       error "net [$net getName] has no driver"
     }
-    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
+    set master [[$driver getMaster] getName]
+    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
       return $driver
     }
     set net [[$driver findITerm A] getNet]
