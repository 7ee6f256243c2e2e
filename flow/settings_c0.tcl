# C0: B1's RTL laid out afresh, with B0's electrical targets from the start

# A0's core outline, frozen with the RTL
set frozen_core_size {234.468 146.880}

source flow/settings_aged.tcl
