# Cache bank settings
set design dpc_bank
set macro_masters {fakeram7_64x256 fakeram_32x46 fakeregfile_64x64}
set block_lefs {}
set block_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 0.54
set macro_channel 10.0
set macro_halo 2.0

# Routing and pins
set min_layer M2
set max_layer M6
set clock_min_layer M4
set pin_hor_layer M4
set pin_ver_layer M5
set power_pin_layer M6

# Placement
set place_density 0.62
set tap_distance 25

# Scan: one chain for each scan port that the RTL leaves free
set scan_chain_limit 248

# Clock tree in SLVT buffers, which keep the insertion within its budget
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 60

# Room for the late change, 200 cells beside each data macro's chip select
set eco_room_width 12.0
set eco_room_height 8.0
set eco_room_density 40

# Power grid: M5 and M6 straps, pins on M6 for the top's M7
set power_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set power_connects {
  {M2 M5}
  {M5 M6}
}
proc level_macro_grids {} {}

# Power of each memory for the static drop, in watts
set block_power {fakeram7_64x256 0.0025 fakeram_32x46 0.001 fakeregfile_64x64 0.001}
set block_masters {}

# Repair margins. Sign-off's extraction read hold up to 4.6 ps below the flow's after routing, and
# flat timing reads the bank's own paths as the bank does and the top's paths into it 23 ps better
# (floorplan document, Hold margins), so every class of path takes 5 ps
set setup_margin 10
# Setup slack beyond the margin goes to power: run 7 of the power and area recovery took 495 SLVT
# cells to higher thresholds and 0.13 mW off the bank
set power_recovery 100
set hold_margin 5
set port_hold_margin 5

# Delay cells pad hold, though the rest of the flow bars the smallest drives
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
