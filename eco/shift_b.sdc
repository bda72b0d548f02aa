# Lacewing-MCTX B stepping, scan shift mode

# Hold margin and transition limit of the B stepping
# Correlation on the previous stepping's silicon asked for 20 ps more hold margin.
set_clock_uncertainty -hold 0.06 [all_clocks]
# Correlation on the previous stepping's silicon cut the transition limit to 0.8 ns.
set_max_transition 0.8 [current_design]
# The same 0.8 ns limit holds on the clock tree and the SRAM clock pins.
set_max_transition -clock_path 0.8 [all_clocks]
