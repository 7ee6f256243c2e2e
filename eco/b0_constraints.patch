# B0 stepping constraints: hold uncertainty 10 ps in both modes, maximum transition 110 ps
diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -6,7 +6,7 @@
 create_clock -name clk -period 1176 [get_ports clk]
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 set_clock_uncertainty -setup 35 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
diff -ru a/constraints/interface.sdc b/constraints/interface.sdc
--- a/constraints/interface.sdc
+++ b/constraints/interface.sdc
@@ -6,7 +6,7 @@
 if {![info exists ::block_views]} {
     set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 }
-set_max_transition 160 [current_design]
+set_max_transition 110 [current_design]
 
 # on-chip variation
 set_timing_derate -early -cell_delay 0.95
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -4,7 +4,7 @@
 create_clock -name clk -period 10000 [get_ports clk]
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 set_clock_uncertainty -setup 35 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
