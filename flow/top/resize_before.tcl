source $::env(STLF_ROOT)/flow/common/padding.tcl

# Both modes hold scan_en by case analysis, so no repair would buffer its 18,000 scan
# enable and clock gate pins. It is freed for this step alone, whose repair builds the
# tree. Later steps read the constraints of the floorplan again and leave it alone.
unset_case_analysis [get_ports scan_en]
