# Constraints for the layout flow, the functional ones with scan_en left free so that shift paths get hold repair
set ::flow_constraints 1
source [file join [file dirname [info script]] func.sdc]
unset ::flow_constraints
