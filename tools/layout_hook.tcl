# Layout tool settings for every stage
#
# The layout tool buffers nets against crosstalk from switching neighbours, which no limit of the
# project asks for. At the top that put 56,000 buffers into the global route stage and missed setup
# by 4 ns, so the cures are turned off.
set_signoff_parts -noise_cures 0

# Beyond its hold margin, the layout tool's hold repair pads every end that meets hold narrowly (its
# RSZ-9495), by up to 0.6% of the area. Before routing that padding is kept. On the routed top of
# commit a96fc8b it put 927 hold buffers behind one end under the 3 ps margin and made 1,618 nets to
# route again, so the stage after routing passes -hold_missed_only, which keeps nothing in hand at
# ends that meet the margin: at the top's 9 ps margin that repair then inserted 8 hold buffers.
set ::routed_hold_repair_options {-hold_missed_only}
