# laypnr: tree builder options that OpenROAD's clock_tree_synthesis does not have
# Without a skew limit the builder spends skew on timing, and repair then chases the spread.
# -latency_as_skew built the macros' pin latency as skew up to release 1.2. cts.tcl now sets
# no pin latency and taps the macros' gates from the tree instead, so the option changes
# nothing; it stays so that the tree is built as in the trials of release 1.3.
lappend ::tree_options -max_skew $::env(CLOCK_SKEW_LIMIT) -latency_as_skew
