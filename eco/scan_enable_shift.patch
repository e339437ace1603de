--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -13,9 +13,8 @@
 set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
 
 # test controls
-# The tester holds scan_en and scan_mode high for the whole shift, so only the scan paths and the clock gates'
-# test enables are timed in this mode.
-set_case_analysis 1 [get_ports scan_en]
+# The tester holds scan_mode high for the whole test. scan_en is left free and timed as a tester input below,
+# so that its switch between shift and capture is checked at every SE pin and clock-gate test enable.
 set_case_analysis 1 [get_ports scan_mode]
 
 # on-chip variation
@@ -51,6 +50,16 @@
 set_output_delay {*}$register_edge -max 2000.0 $register_outputs
 set_output_delay {*}$register_edge -min 0.0 $register_outputs
 
+# scan enable on the register clock
+# scan_en also reaches chain 15 and the clock gates on rclk, so it has the same budget on rclk and every test
+# enable is checked against a launch on its own clock. The launch on the other clock is the same tester switch
+# seen against an unrelated clock, and the crossing bound of one link period can't hold a 2.0 ns port budget,
+# so that launch is cut.
+set_input_delay {*}$register_edge -max 2000.0 -add_delay [get_ports scan_en]
+set_input_delay {*}$register_edge -min 0.0 -add_delay [get_ports scan_en]
+set_false_path -from [get_clocks lclk] -through [get_ports scan_en] -to [get_clocks rclk]
+set_false_path -from [get_clocks rclk] -through [get_ports scan_en] -to [get_clocks lclk]
+
 # resets
 # lrst_n and rrst_n are asynchronous at the pins and reach only the first stage of their sync_2ff. Each is tied to
 # its own clock with no delay and bounded at one link period, and has no hold check.
