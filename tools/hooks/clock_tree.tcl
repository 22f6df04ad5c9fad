# laypnr: tree builder options that OpenROAD's clock_tree_synthesis does not have
# Without a skew limit the builder spends skew on timing, and repair then chases the spread.
# -latency_as_skew builds the macros' pin latency from cts.tcl as skew, so that they sit on an
# early branch of the one tree.
lappend ::tree_options -max_skew $::env(CLOCK_SKEW_LIMIT) -latency_as_skew
