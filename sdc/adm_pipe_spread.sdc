# GROUP CLOCK SPREAD
# The top's tree delivers the four group clocks up to 8 ps apart (the group spread check at the top). Every
# clock takes half of that either side of the mean as source latency, and since each clock enters through
# the four group ports, a path between two groups loses the whole window. A path within one group shares its
# port, and gets the window back as common path pessimism. A port path counts from a reference register that
# carries the window too, so it also loses all 8 ps.
# Read after adm_pipe.sdc in every sign-off mode and by the repair after routing, never by the views: the
# top times the views against the real arrival at each group pin.
set group_spread 8.0
set_clock_latency -source -early [expr {-$group_spread / 2}] [all_clocks]
set_clock_latency -source -late [expr {$group_spread / 2}] [all_clocks]
