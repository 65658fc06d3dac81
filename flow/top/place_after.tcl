source $::env(STLF_ROOT)/flow/top/forward_registers.tcl
source $::env(STLF_ROOT)/flow/common/scan_stitch.tcl
