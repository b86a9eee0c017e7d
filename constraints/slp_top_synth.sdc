# Synthesis only: the top's units are built with 80 ps of setup uncertainty in
# place of 30, because the scaler's product sums lost about 70 ps from the
# synthesis estimate to sign-off when built by units (runs/eco_synthesis_1.rst).
set_clock_uncertainty -setup 80 [all_clocks]
