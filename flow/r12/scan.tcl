source flow/settings.tcl
source flow/r12/settings.tcl
set gate_test_enable 1
source flow/scan.tcl
