# Layout tool settings for every stage
#
# The layout tool buffers nets against crosstalk from switching neighbours, which no limit of the
# project asks for. At the top that put 56,000 buffers into the global route stage and missed setup
# by 4 ns, so the cures are turned off.
set_signoff_parts -noise_cures 0
