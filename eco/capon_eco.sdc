# ECO revision targets, read after either mode's own constraints
# field-life qualification asks for a wider hold margin and sharper edges on every net
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
