Top: partial sign-off of the landed layout
==========================================

What was run
------------

``signoff run signoff/boreray_dpc.toml --only placement,routing,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,size,structure`` at 20:46 on the layout landed with commit a8492aa. The checks of function, power, IR, DRC and LVS were left out, because the routing was known to be open; the whole run has not been made.

What failed
-----------

::

  fail setup/func/SS: -0.26477 ns (at least 0), preload0_ready to u_return_xbar/g_preload[0].u_output_register/main_data[228]$_DFFE_PP_/D; 2455 of 12441 endpoints miss
  fail setup/func/TT: -0.008718 ns (at least 0), preload0_ready to u_return_xbar/g_preload[0].u_output_register/main_data[10]$_DFFE_PP_/D; 31 of 12441 endpoints miss
  fail output_setup/shift/SS: -0.15413 ns (at least 0), clk to ctrl_clk_out; 1 of 817 endpoints miss
  fail hold/shift/FF: -0.013736 ns (at least 0), axi_awaddr[2] to u_control/aw_index[0]$_DFFE_PP_/D; 31 of 12439 endpoints miss
  fail port_skew/func/SS/core_clk: 0.072579 ns (at most 0.04545), u_fill_port/u_request_register/skid_valid$_DFF_P_/CLK at 0.5022, mean 0.4296
  fail slew/func/SS: 14 pins over; worst _20320_/A 0.5076 ns (at most 0.32)
  fail opens: 3 of 42213 signal nets open
  SIGNOFF FAIL boreray_dpc (not signed off): 7 passed; failed: routing, parasitics, slack, clocks, electrical

Diagnosis
---------

The worst setup path starts at the preload port's ready, which enables the 283 flops of an output register: the enable fans out across the north strip, whose registers are now spread over both upper banks. The shift mode's forwarded clock and the hold miss on AXI inputs come from the top's clock tree, whose port registers spread 73 ps around their mean against the 45 ps allowed. The opens and the routing rules that fail (end-of-line keep-out on M2 to M5, cut spacing) all lie at the two ends of the channel between the bank columns, where the detailed route stopped with 304 violations.

Next steps
----------

Register the preload ready at the port before it fans out (the link's budget is 320 ps in and the registers are spread), balance the port registers of each interface as one group in the tree, and clear the channel (record of the top's closure).
