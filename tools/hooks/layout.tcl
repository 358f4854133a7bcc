# repairs keep the reset gates and rebuild cones from their own leaves, so that the
# placed netlist stays within reach of the equivalence check against the rtl
set_opt_config -keep_reset_gates 1 -keep_cones 1
