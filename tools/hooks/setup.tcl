# laypnr: every stage times and repairs as the sign-off command will read the layout
# At TAPS = 8 the flow's own extracted setup slack was 58.6 ps where sign-off read 9.3 ps. The
# port budgets are fixed times, not shares of the period, so they do not grow with a miss.
set_signoff_aim -ports 0

# Cells take under a tenth of the core beside the macros, so repair may spend area freely on
# the period, and the higher effort places again around the logic that it rebuilds.
set_opt_config -area_per_period 20
set_effort high
