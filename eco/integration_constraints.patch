--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -85,3 +85,7 @@
 # the register-file macros have only a typical view, so they carry a wider derate
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
+# Their setup and hold times come from the same typical view and widen by the same 10%. The timer scales a
+# setup time by the late derate and a hold time by the early one, so both are 1.10.
+set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]
+set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -11,8 +11,6 @@
 # clock slew at every pin of both trees
 set_max_transition 60 -clock_path [all_clocks]
 
-# scan_en high selects the scan input at every scan flop and opens every clock gate
-set_case_analysis 1 [get_ports scan_en]
 # test_mode high holds every domain reset released for the whole shift
 set_case_analysis 1 [get_ports test_mode]
 
@@ -61,6 +59,10 @@
 set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
 set_output_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[16]}]
 set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]
+# scan_en is left free, so shift, capture and the enable's tree to every SE pin and clock-gate test pin are timed.
+# It reaches both domains, so it is timed against each clock.
+set_input_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] -add_delay [get_ports scan_en]
+set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
 
 # resets
 set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
@@ -85,3 +87,7 @@
 # the register-file macros have only a typical view, so they carry a wider derate
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
+# Their setup and hold times come from the same typical view and widen by the same 10%. The timer scales a
+# setup time by the late derate and a hold time by the early one, so both are 1.10.
+set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]
+set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
