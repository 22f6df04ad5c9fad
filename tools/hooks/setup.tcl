# laypnr: every stage times and repairs as the sign-off command reads the layout
# Sign-off times by the libraries' tables alone, one corner at a time, with no term for
# switching neighbours. The tool's default aim adds that term and a share on late data, which
# read setup 57 ps and hold 6 ps worse than sign-off on run 010's layout, so repair chased
# misses that sign-off does not see. -placed is the aim for a sign-off by tables alone.
set_signoff_aim -placed

# Cells take under a tenth of the core beside the macros, so repair may spend area freely on
# the period. Normal effort: with the aim at sign-off's reading, high effort rebuilt 19,000
# cells of logic for 11 ps more setup slack at global routing, and cost 6,700 cells and
# 700 more hold buffers (run 011).
set_opt_config -area_per_period 20
set_effort normal
