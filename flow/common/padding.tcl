source $::env(STLF_ROOT)/flow/common/product_rules.tcl
rules_apply_padding
