# ==============================================================================
# layout_hooks.tcl    Layout tool options that the flow asks for
# ==============================================================================

# laypnr's tree builder takes a latency set on a clock pin as the skew to
# build there, and removes the latency once the tree stands, under this
# option of clock_tree_synthesis.
proc latency_as_skew_options {} {
    return {-latency_as_skew}
}
