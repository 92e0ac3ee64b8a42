# Layout tool settings for every stage
#
# The layout tool buffers nets against crosstalk from switching neighbours, which no limit of the
# project asks for. At the top that put 56,000 buffers into the global route stage and missed setup
# by 4 ns, so the cures are turned off.
set_signoff_parts -noise_cures 0

# Beyond its hold margin, the layout tool's hold repair pads every end that meets hold narrowly (its
# RSZ-9495). On the routed top of commit a96fc8b that put 927 hold buffers behind one end under the
# 3 ps margin and made 1,618 nets to route again; with -hold_missed_only, which keeps nothing in hand
# at ends that meet the margin, that repair inserted 8. Every hold repair passes it now, since each
# class of path has a margin of its own, derived from the correlation of the flow's views with
# sign-off's extraction.
set ::hold_repair_options {-hold_missed_only}
