source $::env(ROOT)/constraints/func.sdc

# scan_en is left free in the flow, so that repair also sees the shift paths
# (hold above all). test_mode stays low because it only swaps the reset source.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift mode, whose period is 10 ns, so its setup to
# the SE pins is not held to the functional period here. Hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# shift mode times rst_n and mgmt_rst_n hold into their synchronizers, which
# functional mode leaves out as asynchronous. The flow times them here so that
# hold repair sees them (run 14: -18.4 ps at FF in shift mode).
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports mgmt_rst_n]
