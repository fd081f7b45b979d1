source $::env(ROOT)/constraints/func.sdc

# scan_en is left free in the flow, so that repair also sees the shift paths
# (hold above all). test_mode stays low because it only swaps the reset source.
unset_case_analysis [get_ports scan_en]
