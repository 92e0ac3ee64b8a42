# Top clock tree settings

# Delay the walker's clock pin by three buffers beside it. The tree reaches the walker's pin about
# 250 ps after the root and the walker's own tree adds about 130 ps, while the top's registers lie
# near 510 ps at SS, so every input of the walker from the top (its launch grant ready port and the
# done events) missed setup by up to 84 ps at sign-off. The walker's outputs to the top had more
# slack than that, and their hold padding then comes out
proc level_clock_offsets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set walker [$block findInst u_walker]
  set pin [$walker findITerm clk]
  lassign [$pin getAvgXY] found x y
  set location [list [expr {$x / double($dbu) + 3.0}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < 3} {incr index} {
    set net [[$walker findITerm clk] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -load_pins [get_pins u_walker/clk] \
      -location $location -buffer_name walker_clock_delay_$index -net_name walker_clock_delay_$index
  }
  puts "cts: walker clock pin behind three delay buffers"
}
