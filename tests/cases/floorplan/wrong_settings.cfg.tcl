# Bank settings that break the targets
set core_utilization 0.60
set macro_halo 2.0
set max_layer M7
set power_pin_layer M7
set scan_chain_limit 256
