# Walker settings
set design dpc_walker
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set block_lefs {}
set block_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set core_utilization 0.54
set core_aspect 1.0
set core_margin 0.54
set macro_channel 10.0
set macro_halo 2.0

# Routing and pins
set min_layer M2
set max_layer M5
set clock_min_layer M4
set pin_hor_layer M4
set pin_ver_layer M5
set power_pin_layer M5

# Placement
set place_density 0.62
set tap_distance 25

# Scan: one chain for each scan port that the RTL leaves free
set scan_chain_limit 250

# Clock tree in SLVT buffers, which keep the insertion within its budget
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 60

# Power grid: M5 straps, which are the pins for the top's M6 and M7
set power_straps {
  {M5 0.12 0.072 2.7 0.300}
}
set power_connects {
  {M2 M5}
}
proc level_macro_grids {} {}

# Power of each memory for the static drop, in watts
set block_power {fakeregfile_64x64 0.001 fakeregfile_128x64 0.001}
set block_masters {}

# Repair margins. Sign-off's extraction read hold up to 5.2 ps below the flow's after routing
# (floorplan document, Hold margins). The ports keep 25 ps, because the top holds the buffer of
# launch_grant_ready and can't pad that input; at 5 ps the top missed hold there by 1.8 ps
set setup_margin 10
set power_recovery 0
set hold_margin 5
set port_hold_margin 25

# Delay cells pad hold, though the rest of the flow bars the smallest drives
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
