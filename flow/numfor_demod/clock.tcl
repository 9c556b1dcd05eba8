# Until the tree is built the clock is ideal. Its slew at the register pins is set to what the
# tree is expected to give, so that ideal timing sees the right clock-to-output times.
set_clock_transition 0.15 [all_clocks]
