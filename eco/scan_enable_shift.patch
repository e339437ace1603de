--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -6,16 +6,20 @@
 
 # crossings between lclk and rclk
 # The tester drives lclk and rclk from separate pins and no chain passes from one to the other, so the functional
-# crossings keep the bound of one link period and no hold check, as in the functional mode.
-set_max_delay 888.8 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
-set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
-set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
-set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
+# crossings keep the bound of one link period and no hold check, as in the functional mode. The bound starts at
+# the registers, so that scan_en, a tester input on lclk, keeps its setup and hold checks at the rclk pins too.
+set lclk_registers [all_registers -clock lclk]
+set rclk_registers [all_registers -clock rclk]
+set_max_delay 888.8 -ignore_clock_latency -from $lclk_registers -to [get_clocks rclk]
+set_max_delay 888.8 -ignore_clock_latency -from $rclk_registers -to [get_clocks lclk]
+set_false_path -hold -from $lclk_registers -to [get_clocks rclk]
+set_false_path -hold -from $rclk_registers -to [get_clocks lclk]
 
 # test controls
-# The tester holds scan_en and scan_mode high for the whole shift, so only the scan paths and the clock gates'
-# test enables are timed in this mode.
-set_case_analysis 1 [get_ports scan_en]
+# The tester holds scan_mode high for the whole test. scan_en switches between shift and capture in the cycles
+# between the shift clock edges, so it is timed as a link-domain input below, at every SE pin and clock-gate
+# test enable. The tester pulses lclk and rclk in the same shift cycle, so the rclk pins of chain 15 and the
+# register-port clock gates are checked against the lclk edge as well.
 set_case_analysis 1 [get_ports scan_mode]
 
 # on-chip variation
