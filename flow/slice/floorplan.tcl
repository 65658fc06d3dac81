source $::env(STLF_ROOT)/flow/common/product_rules.tcl
rules_reserve_tracks
source $::env(STLF_ROOT)/flow/common/scan_swap.tcl
