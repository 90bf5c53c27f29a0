# chains stay inside their clock domain, so no lockup latch is needed
set_dft_config -max_chains 16 -clock_mixing no_mix
report_dft_config

scan_replace

# scan_replace builds every flop anew, and the exceptions that named the old flops widen to whole clocks and ports.
# They are taken off and read again from the constraints, which find the new flops by name.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
read_sdc $::env(FLOW_SDC)
