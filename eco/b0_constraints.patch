# B0 stepping constraints: hold uncertainty 10 ps in both modes, maximum transition 110 ps
diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -5,7 +5,7 @@
 # level settings
 # A0's figures, unless a level's configuration or make sets them in the environment (the 900 MHz grade does).
 set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1176}]
-set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 5}]
+set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 10}]
 
 # clocks
 create_clock -name clk -period $clk_period [get_ports clk]
diff -ru a/constraints/interface.sdc b/constraints/interface.sdc
--- a/constraints/interface.sdc
+++ b/constraints/interface.sdc
@@ -6,7 +6,7 @@
 if {![info exists ::block_views]} {
     set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 }
-set_max_transition [expr {[info exists ::env(MAX_TRANSITION_PS)] ? $::env(MAX_TRANSITION_PS) : 160}] [current_design]
+set_max_transition [expr {[info exists ::env(MAX_TRANSITION_PS)] ? $::env(MAX_TRANSITION_PS) : 110}] [current_design]
 
 # on-chip variation
 set_timing_derate -early -cell_delay 0.95
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -3,7 +3,7 @@
 # level settings
 # A0's figures, unless a level's configuration or make sets them in the environment (the 900 MHz grade does).
 set shift_period 10000
-set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 5}]
+set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 10}]
 
 # clocks
 create_clock -name clk -period $shift_period [get_ports clk]
