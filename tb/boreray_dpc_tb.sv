// boreray_dpc top-level testbench
module boreray_dpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpc_pkg::*;
  import dpc_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERR_INJECT    = 12'h00C;
  localparam logic [11:0] REG_HIT           = 12'h010;
  localparam logic [11:0] REG_MISS          = 12'h014;
  localparam logic [11:0] REG_FILL          = 12'h018;
  localparam logic [11:0] REG_CORRECTED     = 12'h01C;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h020;
  localparam logic [11:0] REG_POISON        = 12'h024;
  localparam logic [11:0] REG_ERR_ADDR_LO   = 12'h028;
  localparam logic [11:0] REG_ERR_ADDR_HI   = 12'h02C;
  localparam logic [31:0] ID_VALUE          = 32'h4450_4301;
  localparam logic [1:0]  OKAY              = 2'd0;
  localparam logic [1:0]  SLVERR            = 2'd2;

  // Cycles from the fill return that completes a lone wave to its first launch preload
  localparam longint LONE_PRELOAD_CYCLES = 22;

  // Random streams of the test and of the ready generators
  localparam int TEST_STREAM  = 1;
  localparam int READY_STREAM = 2;

  // Injection bits
  localparam logic [2:0] INJECT_TAG   = 3'b001;
  localparam logic [2:0] INJECT_DATA  = 3'b010;
  localparam logic [2:0] INJECT_CHECK = 3'b100;

  // Clock, resets and test
  logic                   clk;
  logic                   core_rst_n;
  logic                   ctrl_rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Launch
  logic         launch_req_valid;
  logic         launch_req_ready;
  logic [7:0]   launch_req_wave;
  logic [3:0]   launch_req_vmid;
  logic [47:6]  launch_req_table;
  logic [4:0]   launch_req_count;
  logic         launch_grant_valid;
  logic         launch_grant_ready;
  logic [7:0]   launch_grant_wave;
  logic         launch_grant_err;

  // Scalar loads
  logic         sload0_valid;
  logic         sload0_ready;
  logic [47:5]  sload0_addr;
  logic [3:0]   sload0_vmid;
  logic [7:0]   sload0_wave;
  logic [6:0]   sload0_sgpr;
  logic         sload1_valid;
  logic         sload1_ready;
  logic [47:5]  sload1_addr;
  logic [3:0]   sload1_vmid;
  logic [7:0]   sload1_wave;
  logic [6:0]   sload1_sgpr;

  // Preload ports
  logic         preload0_valid;
  logic         preload0_ready;
  logic [255:0] preload0_data;
  logic [7:0]   preload0_mask;
  logic [7:0]   preload0_wave;
  logic [6:0]   preload0_sgpr;
  logic         preload0_err;
  logic         preload1_valid;
  logic         preload1_ready;
  logic [255:0] preload1_data;
  logic [7:0]   preload1_mask;
  logic [7:0]   preload1_wave;
  logic [6:0]   preload1_sgpr;
  logic         preload1_err;

  // Fill link
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [47:6]  fill_req_addr;
  logic [3:0]   fill_req_vmid;
  logic [4:0]   fill_req_id;
  logic         fill_rsp_valid;
  logic [4:0]   fill_rsp_id;
  logic [511:0] fill_rsp_data;
  logic         fill_rsp_err;
  logic         fill_rsp_credit;

  // Control
  logic         ctrl_clk_out;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Run settings
  string       test;
  int unsigned seed;
  real         period_ns;
  int unsigned reset_grace;
  longint      max_cycles;

  // Bench state
  longint      cycle;
  bit          power_up_done;
  longint      core_reset_fall;
  longint      both_resets_cycle;
  logic        core_judged;
  logic        ctrl_judged;
  int unsigned preload_ready_percent [2];
  int unsigned grant_ready_percent;
  bit          tag_busy [256];
  int unsigned table_counter;
  int          tag_tries = 64;
  logic [47:6] recent_tables [$];
  logic [4:0]  recent_counts [$];
  logic [3:0]  recent_vmids [$];
  int unsigned generation;
  logic        ctrl_clk_seen;
  realtime     ctrl_rise_ns;
  longint      fill_return_cycle;
  longint      preload_start_cycle [2];
  bit          preload_offered [2];
  int          vmid_choices [4];

  // Requests in the current core reset, by port: the first edge offered and the edges taken, bit n for edge n
  string       request_names [3] = '{"sload0", "sload1", "launch_req"};
  longint      reset_offer_edge [3];
  logic [31:0] reset_taken_edges [3];

  // Launch timing at the ports, by wave tag
  longint      first_preload_cycle [256];
  longint      grant_offer_cycle [256];
  logic [7:0]  grant_order [$];
  bit          grant_offered;

  // Waves of a walker case in launch order, and the slots that the case holds
  int          plan_slot [$];
  logic [47:6] plan_table [$];
  int          plan_port [$];
  logic [7:0]  plan_tag [$];
  bit          case_slot_busy [32];
  int          case_round;

  // Marks for the counter checks
  longint      mark_loads;
  longint      mark_loads_err;
  longint      mark_fills;
  longint      mark_launch_preloads;
  longint      mark_launch_preloads_err;
  longint      mark_table_halves;
  longint      mark_launches;
  bit          mark_clean;

  // Design under test
  boreray_dpc dut (.*);

  // Fill link partner
  dpc_l2_model u_l2 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .armed           (core_judged),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_vmid   (fill_req_vmid),
    .fill_req_id     (fill_req_id),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_id     (fill_rsp_id),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_err    (fill_rsp_err),
    .fill_rsp_credit (fill_rsp_credit)
  );

  // Control master
  dpc_axi_master u_axi (
    .clk          (clk),
    .ctrl_clk_out (ctrl_clk_out),
    .ctrl_rst_n   (ctrl_rst_n),
    .judged       (ctrl_judged),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // Request drivers
  dpc_sload_driver #(.PORT(0)) u_sload0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid      (sload0_valid),
    .ready      (sload0_ready),
    .addr       (sload0_addr),
    .vmid       (sload0_vmid),
    .wave       (sload0_wave),
    .sgpr       (sload0_sgpr)
  );

  dpc_sload_driver #(.PORT(1)) u_sload1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid      (sload1_valid),
    .ready      (sload1_ready),
    .addr       (sload1_addr),
    .vmid       (sload1_vmid),
    .wave       (sload1_wave),
    .sgpr       (sload1_sgpr)
  );

  dpc_launch_driver u_launch (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .valid         (launch_req_valid),
    .ready         (launch_req_ready),
    .wave          (launch_req_wave),
    .vmid          (launch_req_vmid),
    .table_address (launch_req_table),
    .count         (launch_req_count)
  );

  // Reference model
  dpc_ref_model u_ref (.*);

  // Output link checks
  dpc_hold_check #(.NAME("preload0"), .WIDTH(256 + 8 + 8 + 7 + 1)) u_preload0_check (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .armed   (core_judged),
    .valid   (preload0_valid),
    .ready   (preload0_ready),
    .payload ({preload0_data, preload0_mask, preload0_wave, preload0_sgpr, preload0_err})
  );

  dpc_hold_check #(.NAME("preload1"), .WIDTH(256 + 8 + 8 + 7 + 1)) u_preload1_check (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .armed   (core_judged),
    .valid   (preload1_valid),
    .ready   (preload1_ready),
    .payload ({preload1_data, preload1_mask, preload1_wave, preload1_sgpr, preload1_err})
  );

  dpc_hold_check #(.NAME("launch_grant"), .WIDTH(9)) u_grant_check (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .armed   (core_judged),
    .valid   (launch_grant_valid),
    .ready   (launch_grant_ready),
    .payload ({launch_grant_wave, launch_grant_err})
  );

  dpc_hold_check #(.NAME("fill_req"), .WIDTH(42 + 4 + 5)) u_fill_req_check (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .armed   (core_judged),
    .valid   (fill_req_valid),
    .ready   (fill_req_ready),
    .payload ({fill_req_addr, fill_req_vmid, fill_req_id})
  );

  // Read the run settings
  initial begin
    error_total = 0;
    error_limit = 20;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("reset_grace=%d", reset_grace)) reset_grace = 4;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    seed_stream(TEST_STREAM, seed);
    seed_stream(READY_STREAM, seed);
  end

  // Drive the core clock from the period given
  initial begin
    int high_ps;
    int period_ps;
    clk = 1'b0;
    #0;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Start the bench state
  initial begin
    cycle = 0;
    power_up_done = 0;
    core_reset_fall = 0;
    both_resets_cycle = 0;
    ctrl_clk_seen = 0;
    ctrl_rise_ns = 0.0;
    fill_return_cycle = 0;
    preload_start_cycle[0] = 0;
    preload_start_cycle[1] = 0;
    preload_offered[0] = 0;
    preload_offered[1] = 0;
    for (int port = 0; port < 3; port++) begin
      reset_offer_edge[port] = 0;
      reset_taken_edges[port] = '0;
    end
  end

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) power_up_done <= 1'b1;
  end

  // Time each reset edge
  always @(negedge core_rst_n) begin
    core_reset_fall = cycle;
    for (int port = 0; port < 3; port++) begin
      reset_offer_edge[port] = 0;
      reset_taken_edges[port] = '0;
    end
  end

  // Judge core outputs in reset from the fifth rising edge after the reset falls, since they fall at the fourth.
  // At power-up the start state is random, so nothing is judged until both resets have been held for eight cycles.
  assign core_judged = power_up_done && (core_rst_n || cycle - core_reset_fall >= longint'(reset_grace));
  assign ctrl_judged = power_up_done;

  // Check core-domain ports in reset and for unknown control outputs
  always @(posedge clk) begin
    if (core_judged) begin
      if (!core_rst_n) begin
        if (sload0_ready !== 1'b0 || sload1_ready !== 1'b0 || launch_req_ready !== 1'b0) begin
          fail($sformatf("ready high in core reset (sload0 %b sload1 %b launch %b)", sload0_ready, sload1_ready,
                         launch_req_ready));
        end
      end else if ($isunknown({sload0_ready, sload1_ready, launch_req_ready, preload0_valid, preload1_valid,
                               launch_grant_valid, fill_req_valid, fill_rsp_credit})) begin
        fail("core-domain control output unknown after reset");
      end
    end
  end

  // Check that no request is taken while the core is in reset. The reset falls at a falling edge and rising-edge
  // processes read cycle before it counts on, so edge n after the fall reads cycle - core_reset_fall = n - 1, and
  // edge 4, the first at which the core registers are cleared, reads 3. core_judged is left out, so that
  // +reset_grace cannot hide edge 4.
  always @(posedge clk) begin
    logic [2:0] offered;
    logic [2:0] taken;
    longint     edge_number;
    offered = {launch_req_valid === 1'b1, sload1_valid === 1'b1, sload0_valid === 1'b1};
    taken = offered & {launch_req_ready === 1'b1, sload1_ready === 1'b1, sload0_ready === 1'b1};
    edge_number = cycle - core_reset_fall + 1;
    if (core_rst_n === 1'b0) begin
      for (int port = 0; port < 3; port++) begin
        if (offered[port] && reset_offer_edge[port] == 0) reset_offer_edge[port] = edge_number;
        if (taken[port] && edge_number < 32) reset_taken_edges[port][edge_number] = 1'b1;
        if (taken[port] && edge_number >= 4) begin
          fail($sformatf("%s handshaken at edge %0d after core_rst_n fell, with the core in reset",
                         request_names[port], edge_number));
        end
      end
    end
  end

  // Check that the control clock rises at every second rising edge of clk, also through either reset alone. The
  // divider starts once the synchronizers have seen one reset end, so allow four cycles after both resets were low.
  always @(posedge clk) begin
    if (!core_rst_n && !ctrl_rst_n) both_resets_cycle <= cycle;
  end

  always @(posedge ctrl_clk_out) begin
    if (power_up_done && cycle - both_resets_cycle > 4) begin
      if (clk !== 1'b1) fail("ctrl_clk_out rose away from a rising edge of clk");
      if (ctrl_clk_seen && ($realtime - ctrl_rise_ns) > 2.0 * period_ns + 0.01) begin
        fail($sformatf("ctrl_clk_out rose %0.3f ns after its last rise, expected %0.3f", $realtime - ctrl_rise_ns,
                       2.0 * period_ns));
      end
      if (ctrl_clk_seen && ($realtime - ctrl_rise_ns) < 2.0 * period_ns - 0.01) begin
        fail($sformatf("ctrl_clk_out rose %0.3f ns after its last rise, expected %0.3f", $realtime - ctrl_rise_ns,
                       2.0 * period_ns));
      end
      ctrl_clk_seen = 1;
    end else begin
      ctrl_clk_seen = 0;
    end
    ctrl_rise_ns = $realtime;
  end

  // Catch a control clock that stops, or is unknown, between checks
  always @(negedge clk) begin
    if (power_up_done && cycle - both_resets_cycle > 8) begin
      if ($isunknown(ctrl_clk_out)) fail("ctrl_clk_out unknown after reset");
      if ($realtime - ctrl_rise_ns > 2.0 * period_ns + 0.5 * period_ns) fail("ctrl_clk_out stopped");
    end
  end

  // Check that launch_req_ready depends on state only. Every input changes at falling edges, so a change between
  // clock edges can only follow an input.
  always @(negedge clk) begin
    logic ready_before;
    logic reset_before;
    ready_before = launch_req_ready;
    reset_before = core_rst_n;
    #(period_ns / 4.0);
    if (core_judged && reset_before && core_rst_n && launch_req_ready !== ready_before) begin
      fail($sformatf("launch_req_ready changed from %b to %b with the request, between clock edges", ready_before,
                     launch_req_ready));
    end
  end

  // Drive the consumers' ready signals at the falling edge, away from every clock edge of the design
  always @(negedge clk) begin
    preload0_ready = chance(READY_STREAM, preload_ready_percent[0]);
    preload1_ready = chance(READY_STREAM, preload_ready_percent[1]);
    launch_grant_ready = chance(READY_STREAM, grant_ready_percent);
  end

  // Free launch tags at their grant and time fill returns and preload offers
  always @(posedge clk) begin
    if (core_rst_n && launch_grant_valid && launch_grant_ready) tag_busy[launch_grant_wave] = 1'b0;
    if (fill_rsp_valid) fill_return_cycle = cycle;
    if (preload0_valid && !preload_offered[0]) preload_start_cycle[0] = cycle;
    if (preload1_valid && !preload_offered[1]) preload_start_cycle[1] = cycle;
    preload_offered[0] = preload0_valid && !preload0_ready;
    preload_offered[1] = preload1_valid && !preload1_ready;
  end

  // Time each wave's first launch preload and grant offer, and keep the order of grants
  always @(posedge clk) begin
    if (!core_rst_n) begin
      grant_offered = 0;
    end else begin
      if (preload0_valid && preload0_wave[7] && first_preload_cycle[preload0_wave] < 0) begin
        first_preload_cycle[preload0_wave] = cycle;
      end
      if (preload1_valid && preload1_wave[7] && first_preload_cycle[preload1_wave] < 0) begin
        first_preload_cycle[preload1_wave] = cycle;
      end
      if (launch_grant_valid && !grant_offered) begin
        if (grant_order.size() >= 256) grant_order.delete();
        grant_offer_cycle[launch_grant_wave] = cycle;
        grant_order.push_back(launch_grant_wave);
      end
      grant_offered = launch_grant_valid && !launch_grant_ready;
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (u_ref.outstanding() > 0 && cycle - u_ref.last_progress > 20000 && cycle - u_l2.last_fill_cycle > 20000) begin
      fail($sformatf("watchdog: no preload or grant for 20000 cycles with %0d transfers owed", u_ref.outstanding()));
      $display("BENCH FAIL");
      $finish;
    end
    if (error_total >= error_limit) begin
      $display("%0d mismatches, stopping", error_total);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Helpers

  // Print a progress line
  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test, message);
  endfunction

  // Wait some core cycles
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Write a register and check the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         done;
    u_axi.write(address, data, strobe, response, done);
    if (done && response !== expected) begin
      fail($sformatf("axi: write of %03h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  // Read a register and check the response
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         done;
    u_axi.read(address, data, response, done);
    if (done && response !== expected) begin
      fail($sformatf("axi: read of %03h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  // Read a register and compare its value
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // Poll STATUS until the invalidate is done
  task automatic wait_not_busy(input int limit = 4000);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("STATUS.BUSY did not fall");
        return;
      end
    end while (status[0] !== 1'b0);
  endtask

  // Move the memory image to a new generation
  function automatic void new_generation();
    generation++;
    u_l2.generation = generation;
    u_ref.generation = generation;
  endfunction

  // Invalidate everything and wait until it is done
  task automatic invalidate();
    new_generation();
    axi_write(REG_CTRL, 32'h1);
    wait_not_busy();
    u_ref.stable_generation = generation;
  endtask

  // Pick a VMID of the run
  function automatic logic [3:0] any_vmid();
    return 4'(vmid_choices[draw(TEST_STREAM, 4)]);
  endfunction

  // Pick a half of a pool
  function automatic logic [47:5] any_half(input int pool);
    logic [47:6] line;
    line = pool_line(pool, next_random(TEST_STREAM));
    return {line, 1'(next_random(TEST_STREAM))};
  endfunction

  // Queue a scalar load
  function automatic void load(input int port, input logic [47:5] half, input logic [3:0] vmid);
    if (port == 0) u_sload0.push(half, vmid);
    else u_sload1.push(half, vmid);
  endfunction

  // Pick a free launch tag, or 0 when none is free. The number of tries is a variable, not a constant,
  // so that Verilator keeps the loop instead of unrolling it into every launch.
  function automatic logic [7:0] free_tag();
    logic [7:0] tag;
    for (int attempt = 0; attempt < tag_tries; attempt++) begin
      tag = {1'b1, 7'(next_random(TEST_STREAM))};
      if (!tag_busy[tag]) return tag;
    end
    return 8'h00;
  endfunction

  // Make a fresh bind-table address
  function automatic logic [47:6] new_table(input int pool, input logic [3:0] poison_select, input bit odd);
    logic [47:0] address;
    table_counter++;
    address = TABLE_BASE | (48'(poison_select) << 40) | (48'(pool) << 36) | (48'(table_counter) << 7);
    if (odd) address = address + 48'd64;
    return address[47:6];
  endfunction

  // Make a fresh table whose last SGPRs wrap past 127; launch it with at most 8 entries
  function automatic logic [47:6] wrap_table(input int pool);
    logic [47:6] address;
    address = new_table(pool, 4'h0, 0);
    address[35] = 1'b1;
    return address;
  endfunction

  // Queue a launch
  task automatic launch(input logic [3:0] vmid, input logic [47:6] table_address, input logic [4:0] count);
    logic [7:0] tag;
    tag = free_tag();
    while (tag == 8'h00) begin
      cycles(4);
      tag = free_tag();
    end
    tag_busy[tag] = 1'b1;
    u_launch.push(tag, vmid, table_address, count);
  endtask

  // Pick a free launch tag for one preload port, or 0 when none is free
  function automatic logic [7:0] free_tag_on(input int port);
    logic [7:0] tag;
    for (int attempt = 0; attempt < tag_tries; attempt++) begin
      tag = {1'b1, 6'(next_random(TEST_STREAM)), 1'(port)};
      if (!tag_busy[tag]) return tag;
    end
    return 8'h00;
  endfunction

  // Queue a launch whose preloads go to one port
  task automatic launch_on(input int port, input logic [3:0] vmid, input logic [47:6] table_address,
                           input logic [4:0] count);
    logic [7:0] tag;
    tag = free_tag_on(port);
    while (tag == 8'h00) begin
      cycles(4);
      tag = free_tag_on(port);
    end
    tag_busy[tag] = 1'b1;
    u_launch.push(tag, vmid, table_address, count);
  endtask

  // Wait until the block has accepted a number of launches in all
  task automatic wait_launches(input longint total, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_ref.launches_accepted < total) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d launches still waiting after %0d cycles", what, total - u_ref.launches_accepted,
                       limit));
        return;
      end
    end
  endtask

  // Pick a launch: table pool, poison, count, and sometimes a table used before
  task automatic random_launch(input int pool, input int poison_percent);
    logic [47:6] table_address;
    logic [4:0]  count;
    logic [3:0]  vmid;
    logic [3:0]  poison_select;
    int          pick;
    bit          reuse;
    bit          poison;
    bit          both_lines;
    reuse = chance(TEST_STREAM, 20);
    if (recent_tables.size() > 0 && reuse) begin
      pick = draw(TEST_STREAM, recent_tables.size());
      launch(recent_vmids[pick], recent_tables[pick], recent_counts[pick]);
      return;
    end
    pick = draw(TEST_STREAM, 100);
    count = (pick < 5) ? 5'd0 : (pick < 85) ? 5'(1 + draw(TEST_STREAM, 16)) : 5'(17 + draw(TEST_STREAM, 15));
    poison_select = 4'h0;
    poison = chance(TEST_STREAM, poison_percent);
    both_lines = chance(TEST_STREAM, 50);
    if (poison) poison_select = both_lines ? 4'hE : 4'hD;
    vmid = any_vmid();
    table_address = new_table(pool, poison_select, chance(TEST_STREAM, 15));
    if (chance(TEST_STREAM, 10)) begin
      table_address[35] = 1'b1;
      if (count > 8) count = 5'(count % 9);
    end
    launch(vmid, table_address, count);
    recent_tables.push_back(table_address);
    recent_counts.push_back(count);
    recent_vmids.push_back(vmid);
    if (recent_tables.size() > 8) begin
      void'(recent_tables.pop_front());
      void'(recent_counts.pop_front());
      void'(recent_vmids.pop_front());
    end
  endtask

  // Wait until every queued request has been answered
  task automatic drain(input string what, input int limit = 60000);
    longint start;
    start = cycle;
    while (u_sload0.backlog() > 0 || u_sload1.backlog() > 0 || u_launch.backlog() > 0 || u_ref.outstanding() > 0
           || u_l2.pending() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        note($sformatf("ports: sload0 %b/%b sload1 %b/%b launch %b/%b preload0 %b/%b preload1 %b/%b grant %b/%b",
                       sload0_valid, sload0_ready, sload1_valid, sload1_ready, launch_req_valid, launch_req_ready,
                       preload0_valid, preload0_ready, preload1_valid, preload1_ready, launch_grant_valid,
                       launch_grant_ready));
        note($sformatf("fill link: request %b/%b, L2 credits %0d, %0d requests, %0d fills, %0d credits returned",
                       fill_req_valid, fill_req_ready, u_l2.credits, u_l2.requests, u_l2.fills, u_l2.credit_pulses));
        fail($sformatf("%s: not drained after %0d cycles (loads waiting %0d/%0d, launches waiting %0d, owed %0d, fills %0d)",
                       what, limit, u_sload0.backlog(), u_sload1.backlog(), u_launch.backlog(), u_ref.outstanding(),
                       u_l2.pending()));
        return;
      end
    end
    cycles(16);
  endtask

  // Start counting events for the counter check
  function automatic void mark_counters(input bit clean);
    mark_loads = u_ref.loads_accepted;
    mark_loads_err = u_ref.loads_err;
    mark_fills = u_l2.fills;
    mark_launch_preloads = u_ref.launch_preloads;
    mark_launch_preloads_err = u_ref.launch_preloads_err;
    mark_table_halves = u_ref.table_halves;
    mark_launches = u_ref.launches_accepted;
    mark_clean = clean;
  endfunction

  // Clear the counters while the core is quiet
  task automatic clear_counters();
    axi_write(REG_CTRL, 32'h2);
    cycles(8);
    mark_counters(1);
  endtask

  // Compare the counters with the traffic since the mark; exact where only scalar loads ran
  task automatic check_counters(input string what);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] fills;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] poison;
    longint      loads;
    longint      lookups;
    longint      fills_sent;
    longint      poison_reads;
    axi_read(REG_HIT, hits);
    axi_read(REG_MISS, misses);
    axi_read(REG_FILL, fills);
    axi_read(REG_CORRECTED, corrected);
    axi_read(REG_UNCORRECTABLE, uncorrectable);
    axi_read(REG_POISON, poison);
    loads = u_ref.loads_accepted - mark_loads;
    fills_sent = u_l2.fills - mark_fills;
    lookups = loads + (u_ref.launch_preloads - mark_launch_preloads) + (u_ref.table_halves - mark_table_halves);
    poison_reads = (u_ref.loads_err - mark_loads_err) + (u_ref.launch_preloads_err - mark_launch_preloads_err);
    note($sformatf("%s counters: hit %0d miss %0d fill %0d corrected %0d uncorrectable %0d poison %0d (loads %0d, fills %0d)",
                   what, hits, misses, fills, corrected, uncorrectable, poison, loads, fills_sent));
    if (longint'(fills) != fills_sent) fail($sformatf("%s: FILL_COUNT %0d, L2 returned %0d fills", what, fills, fills_sent));
    if (u_ref.launches_accepted == mark_launches) begin
      if (longint'(hits) + longint'(misses) != loads) begin
        fail($sformatf("%s: HIT_COUNT + MISS_COUNT = %0d, expected %0d scalar loads", what, hits + misses, loads));
      end
      if (longint'(poison) != poison_reads) begin
        fail($sformatf("%s: POISON_COUNT %0d, expected %0d", what, poison, poison_reads));
      end
    end else begin
      if (longint'(hits) + longint'(misses) < lookups) begin
        fail($sformatf("%s: HIT_COUNT + MISS_COUNT = %0d, below the %0d lookups seen", what, hits + misses, lookups));
      end
      if (longint'(poison) < poison_reads) begin
        fail($sformatf("%s: POISON_COUNT %0d, below the %0d poisoned reads seen", what, poison, poison_reads));
      end
    end
    if (mark_clean) begin
      if (longint'(misses) < fills_sent) fail($sformatf("%s: MISS_COUNT %0d below %0d fills", what, misses, fills_sent));
      if (corrected != 0) fail($sformatf("%s: CORRECTED_COUNT %0d with no injection", what, corrected));
      if (uncorrectable != 0) fail($sformatf("%s: UNCORRECTABLE_COUNT %0d with no injection", what, uncorrectable));
    end
  endtask

  // Hold the core reset for some cycles, from a falling clock edge
  task automatic core_reset(input int length);
    @(negedge clk);
    core_rst_n = 1'b0;
    note($sformatf("core reset for %0d cycles", length));
    repeat (length) @(negedge clk);
    core_rst_n = 1'b1;
    mark_counters(mark_clean);
    refresh_tags();
  endtask

  // Free the tags of launches lost in a core reset
  function automatic void refresh_tags();
    for (int tag = 0; tag < 256; tag++) tag_busy[tag] = 1'b0;
    for (int index = 0; index < u_launch.waiting.size(); index++) tag_busy[u_launch.waiting[index][58:51]] = 1'b1;
    if (u_launch.valid) tag_busy[u_launch.wave] = 1'b1;
    if (u_launch.next_valid) tag_busy[u_launch.next_request[58:51]] = 1'b1;
  endfunction

  // Hold the control reset for some control cycles
  task automatic ctrl_reset(input int length);
    @(negedge clk);
    ctrl_rst_n = 1'b0;
    note($sformatf("control reset for %0d control cycles", length));
    repeat (2 * length) @(negedge clk);
    ctrl_rst_n = 1'b1;
  endtask

  // Offer random scalar loads and launches for some cycles
  task automatic random_traffic(input int length, input int load_percent, input int launch_percent,
                                input int pool, input int launch_pool, input int backlog);
    bit offer_launch;
    for (int step = 0; step < length; step++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        if (chance(TEST_STREAM, load_percent)) begin
          if ((port == 0 ? u_sload0.backlog() : u_sload1.backlog()) < backlog) load(port, any_half(pool), any_vmid());
        end
      end
      offer_launch = chance(TEST_STREAM, launch_percent);
      if (launch_percent > 0 && offer_launch && u_launch.backlog() < 2) begin
        random_launch(launch_pool, 10);
      end
      if (step % 2000 == 1999) begin
        note($sformatf("%0d loads and %0d launches answered, %0d fills", u_ref.loads_answered, u_ref.grants, u_l2.fills));
      end
      if (step % 256 == 255) begin
        preload_ready_percent[0] = (draw(TEST_STREAM, 4) == 0) ? 100 : 20 + draw(TEST_STREAM, 80);
        preload_ready_percent[1] = (draw(TEST_STREAM, 4) == 0) ? 100 : 20 + draw(TEST_STREAM, 80);
        grant_ready_percent = 30 + draw(TEST_STREAM, 71);
      end
    end
  endtask

  // Runs

  // Sustained hits on two ports: latency, throughput and the activity for power
  task automatic run_workload();
    logic [47:5] halves [2][$];
    longint      latency;
    longint      worst;
    longint      start;
    longint      dwords;
    longint      window;
    real         rate;

    // Pick hot halves of bank 0 for port 0 and bank 1 for port 1
    for (int port = 0; port < 2; port++) begin
      for (int line = 0; line < 4; line++) begin
        for (int half = 0; half < 2; half++) begin
          halves[port].push_back({HOT_BASE[47:8] + 40'(line), 2'(port), 1'(half)});
        end
      end
    end

    // Warm the lines
    note("warm-up");
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < halves[port].size(); index++) load(port, halves[port][index], 4'd3);
    end
    drain("warm-up");

    // Time uncontended hits
    note("latency of single hits");
    worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      load(trial % 2, halves[trial % 2][trial % 8], 4'd3);
      drain("single hit");
      latency = u_ref.last_preload_valid_start[trial % 2] - u_ref.last_load_accept[trial % 2];
      if (latency > worst) worst = latency;
      if (latency > 9) fail($sformatf("hit on sload%0d took %0d cycles, above 9", trial % 2, latency));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Stream hits on both ports and measure a window in steady state
    note("two hit streams");
    for (int index = 0; index < 1600; index++) begin
      load(0, halves[0][index % 8], 4'd3);
      load(1, halves[1][(index + 3) % 8], 4'd3);
    end
    cycles(200);
    start = cycle;
    dwords = u_ref.dwords_delivered[0] + u_ref.dwords_delivered[1];
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(1000);
    window = cycle - start;
    dwords = u_ref.dwords_delivered[0] + u_ref.dwords_delivered[1] - dwords;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(dwords) / real'(window);
    $display("FIGURE hit_dwords_per_cycle %0.2f", rate);
    note($sformatf("%0d dwords in %0d cycles", dwords, window));
    if (dwords < 16 * window) fail($sformatf("two hit streams delivered %0.2f dwords per cycle, below 16", rate));
    drain("hit streams");
    check_counters("workload");
  endtask

  // Random scalar loads with misses, back-pressure and withdrawn requests
  task automatic run_random();
    note("random scalar loads");
    u_sload0.withdraw_percent = 10;
    u_sload1.withdraw_percent = 10;
    u_sload0.gap_percent = 20;
    u_sload1.gap_percent = 20;
    u_l2.min_delay = 1;
    u_l2.max_delay = 60;
    u_l2.ready_percent = 70;
    random_traffic(6000, 60, 0, POOL_MIXED, POOL_MIXED, 6);
    drain("random loads");
    check_counters("random");
  endtask

  // Same-set misses under preload back-pressure
  task automatic run_same_set();
    note("same-set misses, preload ports blocked in bursts");
    u_l2.min_delay = 1;
    u_l2.max_delay = 12;
    for (int round = 0; round < 8; round++) begin
      preload_ready_percent[0] = 0;
      preload_ready_percent[1] = 0;
      for (int step = 0; step < 300; step++) begin
        @(negedge clk);
        if (u_sload0.backlog() < 8) load(0, any_half(POOL_SET), any_vmid());
        if (u_sload1.backlog() < 8) load(1, any_half(POOL_SET), any_vmid());
        if (step == 150) begin
          preload_ready_percent[0] = 10;
          preload_ready_percent[1] = 5;
        end
      end
      preload_ready_percent[0] = 100;
      preload_ready_percent[1] = 100;
      drain($sformatf("same-set round %0d", round));
      note($sformatf("round %0d done, %0d loads answered", round, u_ref.loads_answered));
    end
    check_counters("same set");
    note("same-set launches");
    u_l2.max_delay = 30;
    preload_ready_percent[0] = 30;
    preload_ready_percent[1] = 30;
    random_traffic(3000, 40, 4, POOL_SET, POOL_SET, 4);
    drain("same-set launches");
  endtask

  // Launches: every count, poisoned tables and descriptors, SGPR wrap, full slots and map, back-pressure
  task automatic run_launch();
    logic [2:0]  offers;
    logic [47:6] crossing_table;
    note("small launches with grants held, to fill the wave slots");
    u_l2.min_delay = 10;
    u_l2.max_delay = 60;
    grant_ready_percent = 0;
    preload_ready_percent[0] = 70;
    preload_ready_percent[1] = 70;
    u_launch.withdraw_percent = 5;
    for (int index = 0; index < 40; index++) begin
      launch(any_vmid(), new_table(POOL_HOT, 4'h0, index % 5 == 0), 5'(index % 3));
    end
    cycles(2500);
    note($sformatf("%0d waves in flight with grants held", u_ref.waves.num()));
    if (u_ref.waves.num() != 32) fail($sformatf("%0d waves in flight with 40 launched and no grant taken", u_ref.waves.num()));
    grant_ready_percent = 60;
    drain("full slots");

    note("large launches, to fill the preload map");
    u_l2.min_delay = 40;
    u_l2.max_delay = 160;
    for (int index = 0; index < 12; index++) begin
      launch(any_vmid(), new_table(POOL_WIDE, 4'h0, index % 5 == 0), 5'(14 + index));
    end
    drain("full map");

    // Cache the tables first, so that every fetch of the waves is in flight while the fills are held
    note("launches whose entries all cross a line, with the fills held");
    for (int index = 0; index < 2; index++) begin
      crossing_table = new_table(POOL_CROSS, 4'h0, index == 1);
      for (int half = 0; half < 4; half++) load(half % 2, {crossing_table, 1'b0} + 43'(half), 4'd6);
      drain("crossing tables");
      u_l2.hold = 1;
      launch(4'd6, crossing_table, 5'd16);
      cycles(600);
      u_l2.hold = 0;
      drain("crossing entries");
    end

    note("launches of every kind");
    u_l2.min_delay = 2;
    u_l2.max_delay = 50;
    for (int count = 0; count < 32; count++) begin
      launch(any_vmid(), new_table(POOL_MIXED, 4'h0, count % 3 == 0), 5'(count));
    end
    for (int pool = 0; pool < POOLS; pool++) begin
      launch(any_vmid(), new_table(pool, 4'hE, 0), 5'(6));
      launch(any_vmid(), new_table(pool, 4'hD, 0), 5'(12));
      launch(any_vmid(), new_table(pool, 4'hD, 1), 5'(16));
      launch(any_vmid(), wrap_table(pool), 5'(8));
    end
    drain("launch kinds");

    note("launches and loads under heavy preload back-pressure");
    offers = '0;
    preload_ready_percent[0] = 5;
    preload_ready_percent[1] = 5;
    grant_ready_percent = 20;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      offers = {chance(TEST_STREAM, 5), chance(TEST_STREAM, 20), chance(TEST_STREAM, 20)};
      if (u_launch.backlog() < 2 && offers[2]) random_launch(POOL_MIXED, 10);
      if (u_sload0.backlog() < 3 && offers[1]) load(0, any_half(POOL_MIXED), any_vmid());
      if (u_sload1.backlog() < 3 && offers[0]) load(1, any_half(POOL_MIXED), any_vmid());
    end
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 100;
    drain("back-pressure");

    note("launches mixed with loads");
    random_traffic(4000, 30, 8, POOL_MIXED, POOL_MIXED, 4);
    drain("launches and loads");
    check_counters("launch");

    u_launch.withdraw_percent = 0;
    empty_slots();
    full_map(0);
    spread_launches(1);
    full_map(1);
    lone_releases();
    age_pairs(496);
    for (int slot = 2; slot < 32; slot++) blocked_lane(slot);
  endtask

  // Release an empty wave from every slot: grants are held until 32 waves are in, so wave k takes slot k
  task automatic empty_slots();
    longint first;
    note("an empty wave in every slot, grants held");
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 0;
    first = u_ref.launches_accepted;
    for (int index = 0; index < 32; index++) launch(any_vmid(), new_table(POOL_HOT, 4'h0, 0), 5'd0);
    wait_launches(first + 32, 2000, "empty waves");
    cycles(100);
    grant_ready_percent = 100;
    drain("empty waves");
  endtask

  // Hold all 128 map entries at once. Four granted empty waves fill the grant queue and two more hold both preload
  // ports, so released waves cannot send preloads or give entries back. Four waves of 16 entries that each cross a
  // line then take two entries per entry, and a fifth such wave must wait until grants free entries.
  task automatic full_map(input int round);
    longint first;
    longint requests;
    int     quiet;
    note($sformatf("every map entry held, round %0d", round));
    u_l2.min_delay = 2;
    u_l2.max_delay = 30;
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 0;
    first = u_ref.launches_accepted;
    for (int index = 0; index < 6; index++) launch_on(index % 2, any_vmid(), new_table(POOL_HOT, 4'h0, 0), 5'd0);
    wait_launches(first + 6, 1000, "empty waves ahead of the full map");
    cycles(50);
    for (int index = 0; index < 5; index++) launch(4'd6 + 4'(round), new_table(POOL_CROSS, 4'h0, 0), 5'd16);

    // Wait until the walks stop asking for lines
    requests = u_l2.requests;
    quiet = 0;
    for (int step = 0; step < 8000 && quiet < 300; step++) begin
      @(negedge clk);
      if (u_l2.requests != requests || u_l2.pending() > 0) begin
        requests = u_l2.requests;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    note($sformatf("%0d waves in flight, %0d granted, with the map full", u_ref.waves.num(), u_ref.grants));
    grant_ready_percent = 100;
    drain("full map");
  endtask

  // One wave in each slot, with every line apart in the cache: the tables are cached, each entry stays inside a line
  // of its own, and at most two lines share a set. Every fetch must then miss and every launch preload must hit. A
  // wave released before its fetches are done sends preloads that miss, which the exact counters show.
  task automatic spread_launches(input int round);
    logic [47:6] tables [32];
    logic [3:0]  banks [32];
    logic [47:0] address;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] fills;
    longint      first;
    longint      halves;
    longint      preloads;
    longint      loads;
    int          fetches;
    bit          busy_banks;

    note($sformatf("a spread wave in every slot, round %0d", round));
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 100;
    u_l2.min_delay = 2;
    u_l2.max_delay = 20;
    invalidate();

    // Cache the tables, which sit in sets 0 to 15 of banks 0 and 2
    // Wave 21 has three lines and wave 24 two, every other wave one line in bank 0, 1 or 2.
    for (int slot = 0; slot < 32; slot++) begin
      if (slot == 21) banks[slot] = 4'b0111;
      else if (slot == 24) banks[slot] = 4'b1010;
      else banks[slot] = 4'(1 << (slot % 3));
      address = TABLE_BASE | (48'(POOL_SPREAD) << 36) | (48'(round) << 20) | (48'(banks[slot]) << 16)
              | (48'(slot) << 7);
      tables[slot] = address[47:6];
      load(slot % 2, {tables[slot], 1'b0}, 4'd6);
    end
    drain("spread tables");

    // Answer fills only after every launch is in
    u_l2.min_delay = 600;
    u_l2.max_delay = 900;
    clear_counters();

    // Launch with the grants held, so that wave k takes slot k
    // Both load ports meanwhile read the cached tables, which keeps banks 0 and 2 busy and holds the walker's
    // lookups in its lane for some cycles.
    grant_ready_percent = 0;
    first = u_ref.launches_accepted;
    fetches = 0;
    for (int slot = 0; slot < 32; slot++) begin
      launch(4'd6, tables[slot], 5'($countones(banks[slot])));
      fetches += $countones(banks[slot]);
    end
    busy_banks = 1;
    fork
      begin
        wait_launches(first + 32, 3000, "spread waves");
        busy_banks = 0;
      end
      while (busy_banks) begin
        @(negedge clk);
        for (int port = 0; port < 2; port++) begin
          if ((port == 0 ? u_sload0.backlog() : u_sload1.backlog()) < 4) begin
            load(port, {tables[draw(TEST_STREAM, 32)], 1'(next_random(TEST_STREAM))}, 4'd6);
          end
        end
      end
    join
    grant_ready_percent = 100;
    drain("spread waves");

    // Compare the counters: table reads, loads and preloads hit, fetches miss
    halves = u_ref.table_halves - mark_table_halves;
    preloads = u_ref.launch_preloads - mark_launch_preloads;
    loads = u_ref.loads_accepted - mark_loads;
    axi_read(REG_HIT, hits);
    axi_read(REG_MISS, misses);
    axi_read(REG_FILL, fills);
    note($sformatf("spread counters: hit %0d miss %0d fill %0d (table halves %0d, loads %0d, preloads %0d, fetches %0d)",
                   hits, misses, fills, halves, loads, preloads, fetches));
    if (longint'(hits) != halves + loads + preloads) begin
      fail($sformatf("spread waves: HIT_COUNT %0d, expected %0d table reads, loads and launch preloads", hits,
                     halves + loads + preloads));
    end
    if (misses != 32'(fetches)) fail($sformatf("spread waves: MISS_COUNT %0d, expected %0d fetches", misses, fetches));
    if (fills != 32'(fetches)) fail($sformatf("spread waves: FILL_COUNT %0d, expected %0d", fills, fetches));
    u_l2.min_delay = 2;
    u_l2.max_delay = 30;
  endtask

  // Walker cases on the launch gate's release timing and order

  // Make a directed table whose entry 0 lies in line `line_index` of the directed region. The table sits in bank
  // 2 * place[0] and set place[4:1], apart from the descriptors, which use sets 16 to 31.
  function automatic logic [47:6] direct_table(input int line_index, input int place);
    logic [47:0] address;
    address = TABLE_BASE | (48'(POOL_DIRECT) << 36) | (48'(line_index) << 13) | (48'(place) << 7);
    return address[47:6];
  endfunction

  // Number a directed line of a round by bank and set (16 to 31)
  function automatic int direct_line(input int round, input int bank, input int set);
    return 128 * round + 4 * set + bank;
  endfunction

  // Find the line of entry 0 of a table
  function automatic logic [47:6] first_line(input logic [47:6] table_address);
    logic [63:0] entry;
    entry = u_ref.read_entry(4'd6, table_address, 0);
    return entry[45:4];
  endfunction

  // Launch a wave of VMID 6 on one preload port and return its tag
  task automatic launch_tagged(input int port, input logic [47:6] table_address, input logic [4:0] count,
                               output logic [7:0] tag);
    tag = free_tag_on(port);
    while (tag == 8'h00) begin
      cycles(4);
      tag = free_tag_on(port);
    end
    tag_busy[tag] = 1'b1;
    first_preload_cycle[tag] = -1;
    grant_offer_cycle[tag] = -1;
    u_launch.push(tag, 4'd6, table_address, count);
  endtask

  // Cache the tables of the plan while the L2 still answers
  task automatic cache_plan_tables();
    foreach (plan_table[index]) load(index % 2, {plan_table[index], 1'b0}, 4'd6);
    drain("walker case tables");
  endtask

  // Add a one-entry wave to the plan
  function automatic void plan_wave(input int slot, input logic [47:6] table_address, input int port);
    plan_slot.push_back(slot);
    plan_table.push_back(table_address);
    plan_port.push_back(port);
  endfunction

  // Forget the plan
  function automatic void clear_plan();
    plan_slot.delete();
    plan_table.delete();
    plan_port.delete();
    plan_tag.delete();
  endfunction

  // Launch the planned waves into their slots, in plan order. A wave takes the lowest free slot, so each free slot
  // below its target first takes an empty filler. Targets that rise in plan order share one group of fillers,
  // which is granted away once the group is in, while the planned waves wait for their fetches.
  task automatic place_plan();
    bit         filler [32];
    int         index;
    int         target;
    int         fillers;
    int         planned;
    int         waited;
    longint     first;
    longint     granted;
    logic [7:0] tag;
    index = 0;
    while (index < plan_slot.size()) begin
      grant_ready_percent = 0;
      first = u_ref.launches_accepted;
      fillers = 0;
      planned = 0;
      target = -1;
      for (int slot = 0; slot < 32; slot++) filler[slot] = 1'b0;
      while (index < plan_slot.size() && plan_slot[index] > target) begin
        target = plan_slot[index];
        for (int slot = 0; slot < target; slot++) begin
          if (!case_slot_busy[slot]) begin
            launch(any_vmid(), new_table(POOL_HOT, 4'h0, 0), 5'd0);
            case_slot_busy[slot] = 1'b1;
            filler[slot] = 1'b1;
            fillers++;
          end
        end
        if (case_slot_busy[target]) fail($sformatf("walker case: slot %0d planned twice", target));
        launch_tagged(plan_port[index], plan_table[index], 5'd1, tag);
        plan_tag.push_back(tag);
        case_slot_busy[target] = 1'b1;
        planned++;
        index++;
      end
      wait_launches(first + fillers + planned, 4000, "planned waves");

      // Grant the fillers away
      granted = u_ref.grants;
      grant_ready_percent = 100;
      waited = 0;
      while (u_ref.grants - granted < fillers && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (u_ref.grants - granted != fillers) begin
        fail($sformatf("walker case: %0d grants while %0d fillers were owed", u_ref.grants - granted, fillers));
      end
      for (int slot = 0; slot < 32; slot++) if (filler[slot]) case_slot_busy[slot] = 1'b0;
    end
  endtask

  // Wait until the L2 has been asked for a line
  task automatic wait_asked(input logic [47:6] line, input string what);
    int waited;
    waited = 0;
    while (!u_l2.asked(4'd6, line) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!u_l2.asked(4'd6, line)) fail($sformatf("%s: line %h never asked for", what, {line, 6'b0}));
  endtask

  // Wait for the grant handshake of a wave
  task automatic wait_granted(input logic [7:0] tag, input string what);
    int waited;
    waited = 0;
    while (tag_busy[tag] && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (tag_busy[tag]) fail($sformatf("%s: wave %02h not granted after %0d cycles", what, tag, waited));
  endtask

  // Answer a withheld line alone and time the release of the wave that it completes
  task automatic time_release(input logic [47:6] line, input logic [7:0] tag, input string what);
    longint preload_delay;
    longint grant_delay;
    cycles(20);
    u_l2.answer(4'd6, line);
    wait_granted(tag, what);
    preload_delay = first_preload_cycle[tag] - fill_return_cycle;
    grant_delay = grant_offer_cycle[tag] - fill_return_cycle;
    if (preload_delay != LONE_PRELOAD_CYCLES) begin
      fail($sformatf("%s: first launch preload of wave %02h offered %0d cycles after the fill that completed it, expected %0d",
                     what, tag, preload_delay, LONE_PRELOAD_CYCLES));
    end
    if (grant_delay <= preload_delay) fail($sformatf("%s: wave %02h granted before its preload", what, tag));
  endtask

  // One wave at a time in every slot, each completed by one fill
  task automatic lone_releases();
    int slot;
    note("lone releases, a wave in every slot");
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    case_round++;
    for (int group = 0; group < 4; group++) begin
      clear_plan();
      for (int index = 0; index < 8; index++) begin
        slot = 8 * group + index;
        plan_wave(slot, direct_table(direct_line(case_round, slot % 4, 16 + slot / 4), slot), slot % 2);
      end
      cache_plan_tables();
      u_l2.directed = 1;
      place_plan();
      foreach (plan_table[index]) wait_asked(first_line(plan_table[index]), "lone release");
      foreach (plan_table[index]) begin
        time_release(first_line(plan_table[index]), plan_tag[index],
                     $sformatf("lone release, slot %0d", plan_slot[index]));
        case_slot_busy[plan_slot[index]] = 1'b0;
      end
      u_l2.directed = 0;
      note($sformatf("lone releases: slots %0d to %0d done", 8 * group, 8 * group + 7));
    end
  endtask

  // Pair slots by the circle method: every pair of slots once over 31 rounds of 16 pairs
  function automatic void slot_pair(input int round, input int pair, output int first, output int second);
    if (pair == 0) begin
      first = 31;
      second = round % 31;
    end else begin
      first = (round + pair) % 31;
      second = (round + 31 - pair) % 31;
    end
  endfunction

  // Make two waves ready in one cycle, two pairs a round. In each pair, wave A fetches a line of bank 0 (or 2) and
  // wave C parks behind it on that line, while wave B fetches a line of bank 1 (or 3). The L2 answers the two lines
  // in consecutive cycles, so the second replay on the first line meets B's. The first grant must go to the wave of
  // the first replay, and the other two must follow oldest first.
  task automatic age_pairs(input int rounds);
    int          pair_a;
    int          pair_b;
    int          older [2];
    int          younger [2];
    int          third [2];
    int          other;
    int          wave_a [2];
    int          wave_b [2];
    int          wave_c [2];
    int          seen [3];
    int          planned;
    int          tested;
    logic [47:6] lines [2][2];
    logic [7:0]  tags [3];
    logic [7:0]  first;
    logic [7:0]  second;
    bit          a_older;
    note($sformatf("age pairs, %0d rounds of two", rounds));
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    planned = 0;
    tested = 0;
    for (int round = 0; round < rounds; round++) begin
      case_round++;
      clear_plan();

      // Pick two pairs and a third wave for each from a pair of the same circle round
      for (int index = 0; index < 2; index++) begin
        slot_pair((round / 8) % 31, 2 * (round % 8) + index, pair_a, pair_b);
        slot_pair((round / 8) % 31, (2 * (round % 8) + index + 2) % 16, third[index], other);
        older[index] = ((round % 2 == 0) != (round >= 248)) ? pair_a : pair_b;
        younger[index] = ((round % 2 == 0) != (round >= 248)) ? pair_b : pair_a;
      end

      // Plan the older waves, then the younger and then the third waves, each set in rising slots
      for (int set = 0; set < 3; set++) begin
        for (int slot = 0; slot < 32; slot++) begin
          for (int index = 0; index < 2; index++) begin
            a_older = (index + round / 2) % 2 == 0;
            if ((set == 0 && older[index] == slot && a_older) || (set == 1 && younger[index] == slot && !a_older)) begin
              wave_a[index] = plan_slot.size();
              plan_wave(slot, direct_table(direct_line(case_round, 2 * index, 16), slot), slot % 2);
            end
            if ((set == 0 && older[index] == slot && !a_older) || (set == 1 && younger[index] == slot && a_older)) begin
              wave_b[index] = plan_slot.size();
              plan_wave(slot, direct_table(direct_line(case_round, 2 * index + 1, 16), slot), slot % 2);
            end
            if (set == 2 && third[index] == slot) begin
              wave_c[index] = plan_slot.size();
              plan_wave(slot, direct_table(direct_line(case_round, 2 * index, 16), slot), slot % 2);
            end
          end
        end
      end
      cache_plan_tables();

      // Replay one lone load miss in banks 0 and 2 first. The ports leave open in which order the lookups parked on
      // one line replay, and after a lone replay the banks take C's ahead of A's, so that A meets B as planned.
      load(0, {fresh_line(0, 5000 + case_round), 1'b0}, 4'd6);
      load(1, {fresh_line(2, 5000 + case_round), 1'b0}, 4'd6);
      drain("age pair banks");

      u_l2.directed = 1;
      place_plan();
      for (int index = 0; index < 2; index++) begin
        lines[index][0] = first_line(plan_table[wave_a[index]]);
        lines[index][1] = first_line(plan_table[wave_b[index]]);
        wait_asked(lines[index][0], "age pair");
        wait_asked(lines[index][1], "age pair");
      end
      cycles(20);

      // Answer each pair's lines back to back and compare the grant order
      for (int index = 0; index < 2; index++) begin
        a_older = (index + round / 2) % 2 == 0;
        tags[0] = plan_tag[wave_a[index]];
        tags[1] = plan_tag[wave_b[index]];
        tags[2] = plan_tag[wave_c[index]];
        grant_order.delete();
        u_l2.answer(4'd6, lines[index][0]);
        u_l2.answer(4'd6, lines[index][1]);
        for (int wave = 0; wave < 3; wave++) wait_granted(tags[wave], "age pair");
        planned++;
        if (grant_order.size() != 3) begin
          fail($sformatf("age pair, slots %0d and %0d: %0d grants, expected 3", older[index], younger[index],
                         grant_order.size()));
        end else if (grant_order[0] == tags[2]) begin
          // C replayed first, so A and B became ready together
          tested++;
          first = a_older ? tags[0] : tags[1];
          second = a_older ? tags[1] : tags[0];
          if (grant_order[1] != first || grant_order[2] != second) begin
            fail($sformatf("age pair, slots %0d and %0d ready together: the younger, slot %0d, was granted first",
                           older[index], younger[index], younger[index]));
          end
        end else if (grant_order[0] == tags[0]) begin
          // A replayed first, so B and C, launched last, became ready together
          if (grant_order[1] != tags[1] || grant_order[2] != tags[2]) begin
            fail($sformatf("age pair, slots %0d and %0d ready together: the younger, slot %0d, was granted first",
                           plan_slot[wave_b[index]], third[index], third[index]));
          end
        end else begin
          fail($sformatf("age pair, slots %0d and %0d: wave B, slot %0d, granted ahead of both waves of the first line",
                         older[index], younger[index], plan_slot[wave_b[index]]));
        end
        cycles(10);
      end
      for (int slot = 0; slot < 32; slot++) case_slot_busy[slot] = 1'b0;
      u_l2.directed = 0;
      if (round % 62 == 61) note($sformatf("age pairs: %0d rounds done", round + 1));
    end
    note($sformatf("age pairs: %0d of %0d pairs ready in one cycle as planned", tested, planned));
  endtask

  // Hold a wave's only fetch in the walker's lane register while its walk completes. Bank 3's miss queue is filled
  // with load misses that the L2 holds, two waves ahead fetch in bank 3 and a wave behind reads its table, so the
  // lane's input register at the top is full when the fetch leaves the walk. The wave must not be released before
  // the fill of that fetch.
  task automatic blocked_lane(input int slot);
    logic [47:6] miss_line;
    logic [47:6] wave_line;
    int          waited;
    note($sformatf("blocked lane, wave in slot %0d", slot));
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    case_round++;
    clear_plan();
    plan_wave(slot - 2, direct_table(direct_line(case_round, 3, 16), slot - 2), 0);
    plan_wave(slot - 1, direct_table(direct_line(case_round, 3, 17), slot - 1), 1);
    plan_wave(slot, direct_table(direct_line(case_round, 1, 16), slot), slot % 2);
    if (slot < 31) plan_wave(slot + 1, direct_table(direct_line(case_round, 1, 17), slot + 1), 0);
    cache_plan_tables();
    wave_line = first_line(plan_table[2]);

    // Fill bank 3's miss queue with loads that the L2 holds
    u_l2.directed = 1;
    for (int index = 0; index < 10; index++) begin
      miss_line = fresh_line(3, 10000 + 16 * case_round + index);
      load(index % 2, {miss_line, 1'b0}, 4'd6);
    end
    cycles(60);

    place_plan();
    cycles(40);

    // Answer everything but the wave's own line, then that line alone
    u_l2.withhold(4'd6, wave_line);
    u_l2.directed = 0;
    waited = 0;
    while ((u_ref.waves.num() > 1 || u_ref.loads_answered < u_ref.loads_accepted || u_sload0.backlog() > 0
            || u_sload1.backlog() > 0 || u_l2.pending() > 1) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (u_ref.waves.num() != 1) fail($sformatf("blocked lane, slot %0d: %0d waves in flight, expected only the blocked one",
                                               slot, u_ref.waves.num()));
    time_release(wave_line, plan_tag[2], $sformatf("blocked lane, slot %0d", slot));
    for (int index = 0; index < 32; index++) case_slot_busy[index] = 1'b0;
  endtask

  // Loads and launches together with every setting random
  task automatic run_mixed();
    note("mixed traffic");
    u_sload0.withdraw_percent = 5;
    u_sload1.withdraw_percent = 5;
    u_launch.withdraw_percent = 5;
    u_l2.min_delay = 1;
    u_l2.max_delay = 90;
    u_l2.ready_percent = 80;
    u_l2.send_percent = 60;
    u_axi.ready_percent = 60;
    random_traffic(8000, 50, 5, POOL_MIXED, POOL_MIXED, 6);
    drain("mixed");
    check_counters("mixed");
  endtask

  // Streams of misses to many lines of one bank, and many loads parked on one line
  task automatic run_misses();
    logic [47:6] line;
    logic [47:6] recent [$];
    bit          offer_load;
    bit          reuse;
    note("miss streams into bank 2");
    u_l2.min_delay = 20;
    u_l2.max_delay = 90;
    preload_ready_percent[0] = 60;
    preload_ready_percent[1] = 60;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        offer_load = chance(TEST_STREAM, 60);
        reuse = chance(TEST_STREAM, 30);
        if ((port == 0 ? u_sload0.backlog() : u_sload1.backlog()) < 6 && offer_load) begin
          if (recent.size() > 0 && reuse) line = recent[draw(TEST_STREAM, recent.size())];
          else line = WIDE_BASE[47:6] + 42'(4 * draw(TEST_STREAM, WIDE_LINES / 4) + 2);
          load(port, {line, 1'(next_random(TEST_STREAM))}, 4'd11);
          recent.push_back(line);
          if (recent.size() > 6) void'(recent.pop_front());
        end
      end
    end
    drain("miss streams");

    note("twelve loads parked on one line");
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    for (int trial = 0; trial < 8; trial++) begin
      line = fresh_line(trial % 4, 300 + trial);
      for (int index = 0; index < 12; index++) load(index % 2, {line, 1'(index / 4)}, 4'd11);
      drain("parked loads");
    end

    note("miss streams with launches");
    random_traffic(3000, 50, 3, POOL_WIDE, POOL_WIDE, 6);
    drain("misses with launches");
    check_counters("misses");
  endtask

  // Load one half on a quiet core and wait for its answer
  task automatic quiet_load(input int port, input logic [47:5] half, input logic [3:0] vmid);
    load(port, half, vmid);
    drain("quiet load", 4000);
  endtask

  // Read the error counters
  task automatic read_errors(output logic [31:0] corrected, output logic [31:0] uncorrectable,
                             output logic [31:0] poison);
    axi_read(REG_CORRECTED, corrected);
    axi_read(REG_UNCORRECTABLE, uncorrectable);
    axi_read(REG_POISON, poison);
  endtask

  // Compare the error counters with the expected steps
  task automatic expect_errors(input string what, input logic [31:0] corrected, input logic [31:0] uncorrectable,
                               input logic [31:0] poison);
    logic [31:0] seen_corrected;
    logic [31:0] seen_uncorrectable;
    logic [31:0] seen_poison;
    read_errors(seen_corrected, seen_uncorrectable, seen_poison);
    if (seen_corrected !== corrected || seen_uncorrectable !== uncorrectable || seen_poison !== poison) begin
      fail($sformatf("%s: corrected %0d uncorrectable %0d poison %0d, expected %0d %0d %0d", what, seen_corrected,
                     seen_uncorrectable, seen_poison, corrected, uncorrectable, poison));
    end
  endtask

  // Check the address of the last counted error
  task automatic expect_error_address(input string what, input logic [47:6] line);
    expect_register(REG_ERR_ADDR_LO, {line[31:6], 6'b0}, {what, " ERR_ADDR_LO"});
    expect_register(REG_ERR_ADDR_HI, {16'h0, line[47:32]}, {what, " ERR_ADDR_HI"});
  endtask

  // Make a fresh line of a bank, never used before in the run
  function automatic logic [47:6] fresh_line(input int bank, input int index);
    logic [47:0] address;
    address = FRESH_BASE + 48'(index) * 256 + 48'(bank) * 64 + (48'(generation) << 20);
    return address[47:6];
  endfunction

  // Injected errors, L2 errors, their counters and the error address
  task automatic run_errors();
    logic [47:6] line;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] poison;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] fills;
    int          fresh;
    int          bank;

    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    u_l2.min_delay = 3;
    u_l2.max_delay = 10;
    fresh = 0;
    clear_counters();

    // Count hits and misses of single loads
    note("hits and misses");
    line = fresh_line(1, fresh++);
    quiet_load(0, {line, 1'b0}, 4'd2);
    quiet_load(1, {line, 1'b0}, 4'd2);
    quiet_load(0, {line, 1'b1}, 4'd2);
    quiet_load(1, {line, 1'b1}, 4'd7);
    expect_register(REG_HIT, 32'd2, "HIT_COUNT");
    expect_register(REG_MISS, 32'd2, "MISS_COUNT");
    expect_register(REG_FILL, 32'd2, "FILL_COUNT");
    clear_counters();
    expect_register(REG_HIT, 32'd0, "HIT_COUNT after clear");
    expect_register(REG_MISS, 32'd0, "MISS_COUNT after clear");
    expect_register(REG_FILL, 32'd0, "FILL_COUNT after clear");

    // Correct a DATA or CHECK flip on every read of half 0, in each bank
    for (int kind = 0; kind < 2; kind++) begin
      for (bank = 0; bank < 4; bank++) begin
        note($sformatf("%s flip in bank %0d", kind == 0 ? "DATA" : "CHECK", bank));
        axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, (kind == 0) ? INJECT_DATA : INJECT_CHECK});
        expect_register(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, (kind == 0) ? INJECT_DATA : INJECT_CHECK},
                        "ERR_INJECT armed");
        read_errors(corrected, uncorrectable, poison);
        line = fresh_line(bank, fresh++);
        quiet_load(bank % 2, {line, 1'b0}, 4'd1);
        quiet_load(1 - bank % 2, {line, 1'b0}, 4'd1);
        quiet_load(0, {line, 1'b1}, 4'd1);
        quiet_load(1, {line, 1'b0}, 4'd1);
        expect_errors("single flip", corrected + 3, uncorrectable, poison);
        expect_error_address("single flip", line);
        expect_register(REG_ERR_INJECT, {26'd0, 2'(bank), 4'b0000}, "ERR_INJECT after use");
      end
    end

    // Refetch a line whose tag was flipped, in an empty set and in a set whose other way holds a line
    for (int trial = 0; trial < 8; trial++) begin
      bank = trial % 4;
      line = fresh_line(bank, fresh++);
      if (trial >= 4) begin
        note($sformatf("TAG flip in bank %0d beside a cached line", bank));
        quiet_load(0, {line + 42'h800, 1'b0}, 4'd4);
      end else begin
        note($sformatf("TAG flip in bank %0d", bank));
      end
      axi_read(REG_FILL, fills);
      read_errors(corrected, uncorrectable, poison);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_TAG});
      quiet_load(0, {line, 1'b1}, 4'd4);
      quiet_load(1, {line, 1'b1}, 4'd4);
      quiet_load(0, {line, 1'b0}, 4'd4);
      expect_errors("tag flip", corrected + 1, uncorrectable, poison);
      expect_register(REG_FILL, fills + 2, "FILL_COUNT after a tag flip");
      expect_error_address("tag flip", line);
      expect_register(REG_ERR_INJECT, {26'd0, 2'(bank), 4'b0000}, "ERR_INJECT after use");
    end

    // Fail every read of half 0 after a double flip
    for (bank = 0; bank < 4; bank++) begin
      note($sformatf("DATA and CHECK flips in bank %0d", bank));
      read_errors(corrected, uncorrectable, poison);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_DATA | INJECT_CHECK});
      line = fresh_line(bank, fresh++);
      u_ref.mark_bad_half(4'd6, {line, 1'b0});
      quiet_load(0, {line, 1'b0}, 4'd6);
      quiet_load(1, {line, 1'b0}, 4'd6);
      quiet_load(1, {line, 1'b1}, 4'd6);
      expect_errors("double flip", corrected, uncorrectable + 2, poison);
      expect_error_address("double flip", line);
    end

    // Keep an arm on its own bank while the other banks fill
    for (bank = 0; bank < 4; bank++) begin
      note($sformatf("DATA armed in bank %0d while the other banks fill", bank));
      read_errors(corrected, uncorrectable, poison);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_DATA});
      for (int other = 1; other < 4; other++) begin
        line = fresh_line((bank + other) % 4, fresh++);
        quiet_load(other % 2, {line, 1'b0}, 4'd5);
      end
      expect_errors("fills of other banks", corrected, uncorrectable, poison);
      expect_register(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_DATA}, "ERR_INJECT after fills of other banks");
      line = fresh_line(bank, fresh++);
      quiet_load(1, {line, 1'b0}, 4'd5);
      expect_errors("fill of the armed bank", corrected + 1, uncorrectable, poison);
    end

    // Leave an arm unused on another bank, then disarm it by writing 0
    note("arming the wrong bank and disarming");
    read_errors(corrected, uncorrectable, poison);
    axi_write(REG_ERR_INJECT, {26'd0, 2'd2, 1'b0, INJECT_DATA});
    line = fresh_line(1, fresh++);
    quiet_load(0, {line, 1'b0}, 4'd0);
    expect_register(REG_ERR_INJECT, {26'd0, 2'd2, 1'b0, INJECT_DATA}, "ERR_INJECT armed for an idle bank");
    axi_write(REG_ERR_INJECT, {26'd0, 2'd2, 4'b0000});
    expect_register(REG_ERR_INJECT, {26'd0, 2'd2, 4'b0000}, "ERR_INJECT disarmed");
    line = fresh_line(2, fresh++);
    quiet_load(1, {line, 1'b0}, 4'd0);
    expect_errors("disarmed", corrected, uncorrectable, poison);

    // Apply the byte strobes of a write
    note("ERR_INJECT byte strobes");
    axi_write(REG_ERR_INJECT, 32'h0000_0037, 4'b1110);
    expect_register(REG_ERR_INJECT, 32'h0000_0020, "ERR_INJECT after a write without byte 0");
    axi_write(REG_ERR_INJECT, 32'hffff_ff32, 4'b0001);
    expect_register(REG_ERR_INJECT, 32'h0000_0032, "ERR_INJECT after a byte-0 write");
    line = fresh_line(3, fresh++);
    quiet_load(0, {line, 1'b0}, 4'd0);
    expect_errors("strobed arm", corrected + 1, uncorrectable, poison);
    expect_register(REG_ERR_INJECT, 32'h0000_0030, "ERR_INJECT after use");

    // Poison from the L2
    note("lines poisoned by the L2");
    read_errors(corrected, uncorrectable, poison);
    for (int index = 0; index < 4; index++) begin
      line = POISON_BASE[47:6] + 42'(16 * index + index);
      quiet_load(index % 2, {line, 1'b0}, 4'd9);
      quiet_load(1 - index % 2, {line, 1'b1}, 4'd9);
    end
    expect_errors("poison", corrected, uncorrectable, poison + 8);
    expect_error_address("poison", line);

    // Keep injections on one bank apart from fills of the others
    note("two banks armed in turn");
    axi_write(REG_ERR_INJECT, {26'd0, 2'd0, 1'b0, INJECT_CHECK});
    read_errors(corrected, uncorrectable, poison);
    line = fresh_line(0, fresh++);
    quiet_load(0, {line, 1'b0}, 4'd0);
    expect_errors("check flip after poison", corrected + 1, uncorrectable, poison);

    // Flip one bit only when two fills of the bank come back to back
    for (bank = 0; bank < 4; bank++) begin
      note($sformatf("DATA arm with two fills back to back in bank %0d", bank));
      read_errors(corrected, uncorrectable, poison);
      u_l2.hold = 1;
      line = fresh_line(bank, fresh++);
      load(0, {line, 1'b0}, 4'd3);
      load(1, {line + 42'd256, 1'b0}, 4'd3);
      cycles(40);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_DATA});
      u_l2.hold = 0;
      drain("back-to-back fills", 4000);
      quiet_load(1, {line, 1'b0}, 4'd3);
      quiet_load(0, {line + 42'd256, 1'b0}, 4'd3);
      expect_errors("one arm, two fills", corrected + 2, uncorrectable, poison);
      expect_register(REG_ERR_INJECT, {26'd0, 2'(bank), 4'b0000}, "ERR_INJECT after two fills");
    end

    // Count a flipped tag once with several loads parked on the line
    for (bank = 0; bank < 4; bank++) begin
      note($sformatf("TAG flip with four loads parked in bank %0d", bank));
      axi_read(REG_FILL, fills);
      read_errors(corrected, uncorrectable, poison);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, INJECT_TAG});
      line = fresh_line(bank, fresh++);
      load(0, {line, 1'b0}, 4'd4);
      load(1, {line, 1'b1}, 4'd4);
      load(0, {line, 1'b1}, 4'd4);
      load(1, {line, 1'b0}, 4'd4);
      drain("parked tag flip", 4000);
      expect_errors("tag flip with parked loads", corrected + 1, uncorrectable, poison);
      expect_register(REG_FILL, fills + 2, "FILL_COUNT after a tag flip with parked loads");
    end

    // Count a poisoned line only as poison, even with both flips armed
    for (int kind = 0; kind < 2; kind++) begin
      bank = 1 + kind;
      note($sformatf("poisoned line with %s armed in bank %0d", kind == 0 ? "DATA and CHECK" : "DATA", bank));
      read_errors(corrected, uncorrectable, poison);
      axi_write(REG_ERR_INJECT, {26'd0, 2'(bank), 1'b0, (kind == 0) ? (INJECT_DATA | INJECT_CHECK) : INJECT_DATA});
      line = POISON_BASE[47:6] + 42'(128 + 4 * kind + bank);
      quiet_load(0, {line, 1'b0}, 4'd12);
      quiet_load(1, {line, 1'b0}, 4'd12);
      quiet_load(0, {line, 1'b1}, 4'd12);
      expect_errors("poison with injection", corrected, uncorrectable, poison + 3);
      expect_error_address("poison with injection", line);
    end

    // Take the lowest bank's address when two banks count in one cycle
    for (int pair = 0; pair < 2; pair++) begin
      logic [47:6] low_line;
      logic [47:6] high_line;
      low_line = POISON_BASE[47:6] + 42'(256 + (pair == 0 ? 1 : 0));
      high_line = POISON_BASE[47:6] + 42'(256 + (pair == 0 ? 2 : 3));
      note($sformatf("poison counted in banks %0d and %0d in one cycle", low_line[7:6], high_line[7:6]));
      quiet_load(0, {low_line, 1'b0}, 4'd13);
      quiet_load(1, {high_line, 1'b0}, 4'd13);
      quiet_load(1, {low_line, 1'b0}, 4'd13);
      load(0, {high_line, 1'b0}, 4'd13);
      load(1, {low_line, 1'b0}, 4'd13);
      drain("simultaneous poison reads", 4000);
      if (u_sload0.last_accept_cycle == u_sload1.last_accept_cycle
          && u_ref.last_preload_valid_start[0] == u_ref.last_preload_valid_start[1]) begin
        expect_error_address("simultaneous poison reads", low_line);
      end else begin
        note("the two loads did not run side by side; error address tie not judged");
      end
    end

    axi_read(REG_HIT, hits);
    axi_read(REG_MISS, misses);
    note($sformatf("hits %0d misses %0d", hits, misses));
    u_ref.clear_bad_halves();
    invalidate();
  endtask

  // Invalidate-all during misses, launches and loads
  task automatic run_invalidate();
    logic [31:0] status;
    logic [47:5] halves [$];
    logic [31:0] misses;
    logic [31:0] misses_after;
    logic [31:0] fills;

    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    u_l2.min_delay = 2;
    u_l2.max_delay = 20;

    // Warm some lines, then invalidate with misses held in the L2
    note("invalidate with misses outstanding");
    for (int index = 0; index < 8; index++) halves.push_back({HOT_BASE[47:6] + 42'(index), 1'(next_random(TEST_STREAM))});
    foreach (halves[index]) load(index % 2, halves[index], 4'd5);
    drain("warm");
    u_l2.hold = 1;
    load(0, any_half(POOL_WIDE), 4'd5);
    load(1, any_half(POOL_WIDE), 4'd5);
    cycles(60);
    new_generation();
    axi_write(REG_CTRL, 32'h1);
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h with misses outstanding, expected BUSY", status));
    axi_write(REG_CTRL, 32'h1);
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h after a second invalidate, expected BUSY", status));
    cycles(40);
    u_l2.hold = 0;
    wait_not_busy();
    u_ref.stable_generation = generation;
    drain("held misses");

    // Check that every line is gone and comes back new
    axi_read(REG_MISS, misses);
    axi_read(REG_FILL, fills);
    foreach (halves[index]) begin
      quiet_load(index % 2, halves[index], 4'd5);
    end
    axi_read(REG_MISS, misses_after);
    if (misses_after - misses != 32'(halves.size())) begin
      fail($sformatf("%0d of %0d loads after invalidate missed", misses_after - misses, halves.size()));
    end

    // Invalidate in the middle of random traffic
    for (int round = 0; round < 4; round++) begin
      note($sformatf("invalidate during traffic, round %0d", round));
      fork
        random_traffic(1500, 50, 4, POOL_MIXED, POOL_MIXED, 4);
        begin
          cycles(300 + draw(TEST_STREAM, 600));
          invalidate();
          axi_write(REG_CTRL, 32'h1);
          cycles(draw(TEST_STREAM, 20));
          invalidate();
        end
      join
      drain("invalidate round");
    end

    // Clear the counters and invalidate in one write
    note("invalidate and clear in one write");
    new_generation();
    axi_write(REG_CTRL, 32'h3);
    wait_not_busy();
    u_ref.stable_generation = generation;
    mark_counters(1);
    expect_register(REG_HIT, 32'd0, "HIT_COUNT after clear");
    expect_register(REG_CTRL, 32'd0, "CTRL");
    foreach (halves[index]) load(index % 2, halves[index], 4'd5);
    drain("after clear");
    check_counters("invalidate");
  endtask

  // Core reset alone, in mid-traffic and on a quiet core
  task automatic core_reset_cases();
    logic [31:0] status;

    u_l2.min_delay = 0;
    u_l2.max_delay = 30;
    preload_ready_percent[0] = 80;
    preload_ready_percent[1] = 80;
    grant_ready_percent = 80;

    // Reset in mid-traffic; the loads still queued are offered in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset in mid-traffic, round %0d", round));
      fork
        random_traffic(1200, 70, 6, POOL_MIXED, POOL_MIXED, 6);
        begin
          cycles(400 + draw(TEST_STREAM, 400));
          u_l2.min_delay = 0;
          u_l2.max_delay = 2;
          core_reset(4 + 6 * round);
          cycles(300);
          u_l2.max_delay = 30;
        end
      join
      drain("after core reset");
    end

    // Cancel an arm, clear counters and ERR_ADDR, and drop an invalidate written in a core reset
    note("core reset on a quiet core");
    quiet_load(0, {POISON_BASE[47:6] + 42'd77, 1'b0}, 4'd2);
    axi_write(REG_ERR_INJECT, {26'd0, 2'd3, 1'b0, INJECT_CHECK});
    fork
      core_reset(60);
      begin
        cycles(12);
        axi_read(REG_STATUS, status);
        if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h in core reset, expected CORE_RESET", status));
        axi_write(REG_CTRL, 32'h1);
        axi_read(REG_STATUS, status);
        if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h after an invalidate in core reset", status));
      end
    join
    cycles(30);
    expect_register(REG_STATUS, 32'h0, "STATUS after core reset");
    expect_register(REG_CTRL, 32'h0, "CTRL after core reset");
    axi_read(REG_ERR_INJECT, status);
    if (status[2:0] !== 3'b000) fail($sformatf("ERR_INJECT %h after core reset, expected the arm cancelled", status));
    expect_register(REG_HIT, 32'h0, "HIT_COUNT after core reset");
    expect_register(REG_MISS, 32'h0, "MISS_COUNT after core reset");
    expect_register(REG_FILL, 32'h0, "FILL_COUNT after core reset");
    expect_register(REG_CORRECTED, 32'h0, "CORRECTED_COUNT after core reset");
    expect_register(REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE_COUNT after core reset");
    expect_register(REG_POISON, 32'h0, "POISON_COUNT after core reset");
    expect_register(REG_ERR_ADDR_LO, 32'h0, "ERR_ADDR_LO after core reset");
    expect_register(REG_ERR_ADDR_HI, 32'h0, "ERR_ADDR_HI after core reset");
    mark_counters(0);
    quiet_load(1, {fresh_line(3, 1), 1'b0}, 4'd2);
    expect_register(REG_CORRECTED, 32'h0, "CORRECTED_COUNT after the cancelled arm");

    // Reset with loads waiting at its end and the L2 answering at once
    note("core reset with loads waiting at its end");
    u_l2.min_delay = 0;
    u_l2.max_delay = 0;
    fork
      core_reset(10);
      begin
        cycles(3);
        for (int index = 0; index < 6; index++) begin
          load(index % 2, any_half(POOL_WIDE), any_vmid());
        end
      end
    join
    drain("loads after core reset");
    u_l2.max_delay = 20;
    random_traffic(1000, 50, 4, POOL_MIXED, POOL_MIXED, 4);
    drain("traffic after core reset");
  endtask

  // Control reset alone, in mid-traffic
  task automatic ctrl_reset_cases();
    logic [31:0] data;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] poison;
    logic [31:0] status;
    logic [1:0]  response;
    bit          done;

    preload_ready_percent[0] = 90;
    preload_ready_percent[1] = 90;
    u_l2.min_delay = 1;
    u_l2.max_delay = 30;

    // Arm an idle bank, then reset the control domain during a write and hot loads in banks 0 and 1
    note("control reset during hot loads");
    read_errors(corrected, uncorrectable, poison);
    axi_write(REG_ERR_INJECT, {26'd0, 2'd2, 1'b0, INJECT_DATA});
    fork
      begin
        for (int step = 0; step < 1500; step++) begin
          @(negedge clk);
          if (u_sload0.backlog() < 4) load(0, {HOT_BASE[47:8] + 40'(draw(TEST_STREAM, 4)), 2'd0, 1'(step)}, 4'd1);
          if (u_sload1.backlog() < 4) load(1, {HOT_BASE[47:8] + 40'(draw(TEST_STREAM, 4)), 2'd1, 1'(step)}, 4'd1);
        end
      end
      begin
        cycles(200);
        fork
          u_axi.write(REG_ERR_INJECT, {26'd0, 2'd2, 1'b0, INJECT_DATA}, 4'hf, response, done);
        join_none
        cycles(3);
        ctrl_reset(6);
        // Offer a read in the first control cycle after the reset
        u_axi.read(REG_ID, data, response, done);
        if (!done || data !== ID_VALUE || response !== OKAY) begin
          fail($sformatf("ID read after control reset: done %0d data %h response %0d", done, data, response));
        end
        axi_read(REG_ERR_INJECT, data);
        if (data[2:0] !== INJECT_DATA) fail($sformatf("ERR_INJECT %h after control reset, expected DATA still armed", data));
      end
    join
    drain("hot loads");
    quiet_load(0, {fresh_line(2, 3), 1'b0}, 4'd1);
    expect_errors("arm kept through control reset", corrected + 1, uncorrectable, poison);

    // An invalidate that has started completes through a control reset
    note("control reset during an invalidate");
    u_l2.hold = 1;
    load(0, any_half(POOL_WIDE), 4'd1);
    load(1, any_half(POOL_WIDE), 4'd1);
    cycles(40);
    new_generation();
    axi_write(REG_CTRL, 32'h1);
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h with misses outstanding, expected BUSY", status));
    ctrl_reset(5);
    u_l2.hold = 0;
    wait_not_busy();
    u_ref.stable_generation = generation;
    drain("invalidate through control reset");
    for (int index = 0; index < 8; index++) load(index % 2, {HOT_BASE[47:8] + 40'(index), 2'(index), 1'b0}, 4'd1);
    drain("loads after invalidate");

    // Reset the control domain during random traffic and register reads
    for (int round = 0; round < 3; round++) begin
      note($sformatf("control reset in mid-traffic, round %0d", round));
      fork
        random_traffic(1200, 60, 5, POOL_MIXED, POOL_MIXED, 4);
        begin
          for (int index = 0; index < 10; index++) axi_read(REG_HIT, data);
        end
        begin
          cycles(200 + draw(TEST_STREAM, 300));
          ctrl_reset(4 + 4 * round);
        end
      join
      drain("control reset round");
    end
    check_counters("control reset");
  endtask

  // Each reset alone
  task automatic run_resets();
    core_reset_cases();
    ctrl_reset_cases();
    run_reset_edge();
  endtask

  // Requests raised in each of the first four cycles of a core reset, one reset for each
  task automatic run_reset_edge();
    string  edges;
    longint answered;
    longint granted;

    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 100;
    u_l2.min_delay = 2;
    u_l2.max_delay = 20;
    for (int offer = 1; offer <= 4; offer++) begin
      note($sformatf("requests raised in the cycle ending at edge %0d of a core reset", offer));
      answered = u_ref.loads_answered;
      granted = u_ref.grants;

      // Queue the requests a cycle early, because a driver raises valid at the falling edge after it takes one
      fork
        core_reset(8);
        begin
          cycles(offer - 1);
          load(0, any_half(POOL_HOT), any_vmid());
          load(1, any_half(POOL_HOT), any_vmid());
          launch(any_vmid(), new_table(POOL_HOT, 4'h0, 0), 5'd4);
        end
      join

      // Report the edges that took each request
      for (int port = 0; port < 3; port++) begin
        if (reset_offer_edge[port] != offer) begin
          fail($sformatf("reset edge: %s first offered at edge %0d, expected %0d", request_names[port],
                         reset_offer_edge[port], offer));
        end
        edges = "";
        for (int number = 1; number < 32; number++) begin
          if (reset_taken_edges[port][number]) edges = {edges, $sformatf(" %0d", number)};
        end
        if (edges == "") edges = " none";
        note($sformatf("%s offered from edge %0d, taken in reset at edges%s", request_names[port],
                       reset_offer_edge[port], edges));
      end

      // Answer each request once, after the reset
      drain("requests kept through the reset");
      if (u_ref.loads_answered - answered != 2 || u_ref.grants - granted != 1) begin
        fail($sformatf("reset edge: %0d loads and %0d launches answered after the reset, expected 2 and 1",
                       u_ref.loads_answered - answered, u_ref.grants - granted));
      end
    end
    check_counters("reset edge");
  endtask

  // A miss followed by loads of its line, so that the first replay meets the fill's data write
  task automatic run_replay();
    logic [47:6] line;
    longint      latency;
    longint      worst;
    longint      answered;

    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    u_l2.min_delay = 12;
    u_l2.max_delay = 12;
    worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      line = fresh_line(trial % 4, 100 + trial);
      answered = u_ref.loads_answered;
      load(0, {line, 1'b0}, 4'd8);
      cycles(1 + trial / 4);
      load(1, {line, 1'b0}, 4'd8);
      load(0, {line, 1'b1}, 4'd8);
      load(1, {line, 1'b1}, 4'd8);
      while (u_ref.loads_answered == answered) @(negedge clk);
      latency = 1000000;
      for (int port = 0; port < 2; port++) begin
        if (preload_start_cycle[port] > fill_return_cycle && preload_start_cycle[port] - fill_return_cycle < latency) begin
          latency = preload_start_cycle[port] - fill_return_cycle;
        end
      end
      drain("replay trial");
      note($sformatf("trial %0d: bank %0d, first replayed load offered %0d cycles after the fill", trial, trial % 4,
                     latency));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE first_replay_latency_cycles %0d", worst);
    u_l2.min_delay = 1;
    u_l2.max_delay = 8;
    for (int trial = 0; trial < 200; trial++) begin
      line = pool_line(POOL_WIDE, next_random(TEST_STREAM));
      for (int index = 0; index < 4; index++) load(index % 2, {line, 1'(index / 2)}, 4'd8);
      cycles(draw(TEST_STREAM, 6));
    end
    drain("replay burst");
    check_counters("replay");
  endtask

  // Start a scenario from a core reset, with the L2 answering at once
  task automatic scenario_start(input string name);
    note($sformatf("scenario: %s", name));
    core_reset(6);
    cycles(20);
    u_l2.hold = 0;
    u_l2.release_budget = 0;
    u_l2.oldest_first = 1;
    u_l2.min_delay = 0;
    u_l2.max_delay = 0;
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
  endtask

  // Wait until the L2 has taken a number of requests since a mark
  task automatic wait_requests(input longint first, input int count, input int limit);
    int waited;
    waited = 0;
    while (u_l2.requests - first < count) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("scenario: %0d of %0d fill requests after %0d cycles", u_l2.requests - first, count, limit));
        return;
      end
    end
  endtask

  // Compare the fill requests of a scenario
  function automatic void expect_requests(input string what, input longint first, input int count);
    if (u_l2.requests - first != count) begin
      fail($sformatf("%s: %0d fill requests, expected %0d", what, u_l2.requests - first, count));
    end
  endfunction

  // Scenarios from the protocol models, at the ports; the bench does not look inside the design, so the
  // scenarios' internal probes (collisions, holds, replays, the fill write buffer) are left out.
  task automatic run_scenarios();
    // Lines of bank 0: X, Y, Z, W, V in set 0, and a digit for another set with the same tag
    logic [47:0] x_line;
    logic [47:0] y_line;
    logic [47:0] z_line;
    logic [47:0] w_line;
    logic [47:0] v_line;
    longint      first;
    longint      fill_cycle;
    longint      fourth_request;
    longint      fills_before;
    logic [31:0] corrected;

    x_line = 48'h0000;
    y_line = 48'h2000;
    z_line = 48'h4000;
    w_line = 48'h6000;
    v_line = 48'h8000;

    // First replay after a fill
    scenario_start("first replay after a fill");
    first = u_l2.requests;
    load(0, x_line[47:5], 4'd0);
    drain("first replay");
    expect_requests("first replay after a fill", first, 1);

    // Hits to a line just filled, while four misses need X's MSHR
    scenario_start("hits to a line just filled");
    first = u_l2.requests;
    load(0, x_line[47:5], 4'd0);
    fills_before = u_l2.fills;
    wait_requests(first, 1, 200);
    while (u_l2.fills == fills_before) @(negedge clk);
    fill_cycle = cycle;
    u_l2.hold = 1;
    for (int index = 0; index < 64; index++) load(0, x_line[47:5], 4'd0);
    load(1, {y_line[47:8] + 40'd1, 3'b000}, 4'd0);
    load(1, {z_line[47:8] + 40'd2, 3'b000}, 4'd0);
    load(1, {w_line[47:8] + 40'd3, 3'b000}, 4'd0);
    load(1, {v_line[47:8] + 40'd4, 3'b000}, 4'd0);
    wait_requests(first, 5, 400);
    fourth_request = cycle;
    if (u_sload0.backlog() == 0) begin
      fail($sformatf("hits to a line just filled: the fourth miss was sent %0d cycles after X's fill, after the hits ended",
                     fourth_request - fill_cycle));
    end
    note($sformatf("fourth miss sent %0d cycles after X's fill, %0d hits still queued", fourth_request - fill_cycle,
                   u_sload0.backlog()));
    u_l2.hold = 0;
    drain("hits to a line just filled");
    expect_requests("hits to a line just filled", first, 5);

    // Three fills to one set with the preload ports held
    scenario_start("three fills to one set");
    first = u_l2.requests;
    preload_ready_percent[0] = 0;
    preload_ready_percent[1] = 0;
    u_l2.hold = 1;
    load(0, x_line[47:5], 4'd0);
    load(1, x_line[47:5], 4'd0);
    load(0, y_line[47:5], 4'd0);
    load(1, y_line[47:5], 4'd0);
    load(0, z_line[47:5], 4'd0);
    load(1, z_line[47:5], 4'd0);
    wait_requests(first, 3, 400);
    u_l2.hold = 0;
    cycles(32);
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    drain("three fills to one set");
    expect_requests("three fills to one set", first, 3);

    // More misses than MSHRs
    scenario_start("more misses than MSHRs");
    first = u_l2.requests;
    u_l2.hold = 1;
    load(0, x_line[47:5], 4'd0);
    load(1, y_line[47:5], 4'd0);
    load(0, z_line[47:5], 4'd0);
    load(1, {w_line[47:8] + 40'd1, 3'b000}, 4'd0);
    load(0, {v_line[47:8] + 40'd1, 3'b000}, 4'd0);
    wait_requests(first, 4, 400);
    cycles(100);
    expect_requests("more misses than MSHRs, all held", first, 4);
    u_l2.release_budget = 1;
    wait_requests(first, 5, 400);
    u_l2.hold = 0;
    drain("more misses than MSHRs");
    expect_requests("more misses than MSHRs", first, 5);

    // Back-to-back fills
    scenario_start("back-to-back fills");
    first = u_l2.requests;
    u_l2.hold = 1;
    load(0, x_line[47:5], 4'd0);
    load(1, y_line[47:5], 4'd0);
    wait_requests(first, 2, 400);
    fills_before = u_l2.fills;
    u_l2.hold = 0;
    while (u_l2.fills == fills_before) @(negedge clk);
    fill_cycle = u_l2.last_fill_cycle;
    cycles(1);
    if (u_l2.fills - fills_before < 2 || u_l2.last_fill_cycle != fill_cycle + 1) fail("back-to-back fills: the L2 did not send both in a row");
    drain("back-to-back fills");
    expect_requests("back-to-back fills", first, 2);

    // Tag error on a line just filled, with two and with four loads parked
    for (int parked = 2; parked <= 4; parked += 2) begin
      scenario_start($sformatf("tag error with %0d loads parked", parked));
      first = u_l2.requests;
      axi_write(REG_ERR_INJECT, {26'd0, 2'd0, 1'b0, INJECT_TAG});
      u_l2.hold = 1;
      for (int index = 0; index < parked; index++) load(index % 2, x_line[47:5], 4'd0);
      wait_requests(first, 1, 400);
      cycles(10);
      u_l2.hold = 0;
      drain("tag error");
      expect_requests($sformatf("tag error with %0d loads parked", parked), first, 2);
      axi_read(REG_CORRECTED, corrected);
      if (corrected !== 32'd1) fail($sformatf("tag error with %0d loads parked: CORRECTED_COUNT %0d, expected 1", parked,
                                              corrected));
    end

    // A held lookup next to a lookup of another set with the same tag. Line A (set 3) is filled while
    // line B (set 4, same 8 KB region, so the same tag) is read in every cycle, and A's one parked load
    // replays right behind B's reads. Each round leaves another way of set 3 as the victim, so that in
    // one of them A's way differs from B's, and a bank that compared A with set 4's tags would return
    // the line in the other way of set 3.
    for (int round = 0; round < 8; round++) begin
      logic [47:0] a_line;
      logic [47:0] b_line;
      logic [47:0] c_line;
      logic [47:0] d_line;
      logic [47:0] e_line;
      longint      a_answered;

      scenario_start($sformatf("held lookup beside another set, round %0d", round));
      a_line = 48'h0008_0000 + 48'(round) * 48'h0010_0000 + 48'h300;
      b_line = a_line + 48'h100;
      c_line = a_line + 48'h2100;
      d_line = a_line + 48'h4000;
      e_line = a_line + 48'h6000;

      // Fill set 4 with C and B, and set 3 with D and E, then touch one of D and E
      load(0, c_line[47:5], 4'd0);
      drain("held lookup: set 4");
      load(0, b_line[47:5], 4'd0);
      drain("held lookup: set 4");
      load(0, d_line[47:5], 4'd0);
      drain("held lookup: set 3");
      load(0, e_line[47:5], 4'd0);
      drain("held lookup: set 3");
      load(0, (round % 2 ? d_line[47:5] : e_line[47:5]), 4'd0);
      drain("held lookup: LRU");

      // Miss on A, and read B on the other port in every cycle until A has answered
      u_l2.min_delay = round / 2;
      u_l2.max_delay = round / 2;
      a_answered = u_ref.loads_answered;
      load(0, a_line[47:5], 4'd0);
      for (int index = 0; index < 24; index++) load(1, b_line[47:5], 4'd0);
      drain("held lookup beside another set");
      if (u_ref.loads_answered - a_answered != 25) fail($sformatf("held lookup beside another set: %0d loads answered, expected 25",
                                                                   u_ref.loads_answered - a_answered));
    end
  endtask

  // Register map, responses and channel order
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] hits;
    logic [11:0] address;
    logic [1:0]  response;
    bit          done;
    logic [11:0] unmapped [$];

    note("register map");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_ERR_INJECT, 32'h0, "ERR_INJECT");

    // Write every arm and bank value in each channel order
    for (int value = 0; value < 64; value++) begin
      u_axi.order = 1 + value % 3;
      axi_write(REG_ERR_INJECT, {26'h3ff_ffff, 6'(value)});
      expect_register(REG_ERR_INJECT, {26'd0, 2'(value >> 4), 1'b0, 3'(value)}, "ERR_INJECT");
    end
    axi_write(REG_ERR_INJECT, 32'h0);
    u_axi.order = 0;

    // Ignore writes to read-only registers
    note("writes to read-only registers");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hffff_ffff);
    axi_write(REG_HIT, 32'h1234_5678);
    axi_write(REG_ERR_ADDR_HI, 32'hffff_ffff);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");
    expect_register(REG_HIT, 32'h0, "HIT_COUNT after a write");
    expect_register(REG_ERR_ADDR_HI, 32'h0, "ERR_ADDR_HI after a write");
    axi_write(REG_CTRL, 32'h1, 4'b1110);
    expect_register(REG_STATUS, 32'h0, "STATUS after a strobed-off invalidate");

    // Answer SLVERR off the map
    note("unmapped addresses");
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC,
                 12'h810, 12'h42C};
    for (int index = 0; index < 8; index++) unmapped.push_back(12'h030 + 12'(4 * draw(TEST_STREAM, 1000)));
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data, SLVERR);
      axi_write(unmapped[index], 32'hffff_ffff, 4'hf, SLVERR);
    end
    expect_register(REG_ERR_INJECT, 32'h0, "ERR_INJECT after unmapped writes");
    expect_register(REG_STATUS, 32'h0, "STATUS after unmapped writes");

    // Run a read and a write at once, with slow ready
    note("reads and writes together");
    u_axi.ready_percent = 40;
    fork
      for (int index = 0; index < 24; index++) expect_register(REG_ID, ID_VALUE, "ID");
      for (int index = 0; index < 24; index++) begin
        axi_write(REG_ERR_INJECT, {26'd0, 2'(index), 4'b0000});
      end
      begin
        random_traffic(1200, 40, 3, POOL_HOT, POOL_HOT, 4);
      end
    join
    u_axi.ready_percent = 100;
    drain("traffic with register access");
    check_counters("registers");

    // Clear the counters after traffic
    clear_counters();
    expect_register(REG_HIT, 32'h0, "HIT_COUNT after clear");
    expect_register(REG_MISS, 32'h0, "MISS_COUNT after clear");
    expect_register(REG_FILL, 32'h0, "FILL_COUNT after clear");
    expect_register(REG_POISON, 32'h0, "POISON_COUNT after clear");
    axi_write(REG_CTRL, 32'h2, 4'b1110);
    random_traffic(400, 40, 0, POOL_HOT, POOL_HOT, 4);
    drain("after strobed-off clear");
    axi_read(REG_HIT, hits);
    axi_write(REG_CTRL, 32'h2, 4'b1110);
    expect_register(REG_HIT, hits, "HIT_COUNT after a strobed-off clear");
    check_counters("registers after clear");
  endtask

  // Run sequence

  initial begin
    logic [31:0] status;

    // Hold both resets from power-up with every input idle
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    preload0_ready = 1'b0;
    preload1_ready = 1'b0;
    launch_grant_ready = 1'b0;
    preload_ready_percent[0] = 100;
    preload_ready_percent[1] = 100;
    grant_ready_percent = 100;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
      first_preload_cycle[tag] = -1;
      grant_offer_cycle[tag] = -1;
    end
    for (int slot = 0; slot < 32; slot++) case_slot_busy[slot] = 1'b0;
    grant_offered = 0;
    case_round = 0;
    table_counter = 0;
    generation = 0;
    vmid_choices[0] = 0;
    vmid_choices[1] = 3;
    vmid_choices[2] = 9;
    vmid_choices[3] = 15;
    mark_counters(1);
    #1;
    $display("[0] %s: seed %0d, clock period %0.3f ns", test, seed, period_ns);
    cycles(12);
    ctrl_rst_n = 1'b1;
    cycles(3);
    core_rst_n = 1'b1;
    cycles(20);
    note("out of reset");

    // Each test runs in a fork branch, which Verilator builds as a function of its own. From one case
    // statement every test was inlined into a single function that took over ten minutes to compile.
    // Keep the fork inside the if: at the top of the block, the split of long functions parted the join
    // from its fork and the build failed.
    if (test inside {"workload", "random", "same_set", "launch", "mixed", "errors", "invalidate", "misses", "resets",
                     "scenarios", "replay", "registers", "reset_edge"}) begin
      fork
        if (test == "workload") run_workload();
        if (test == "random") run_random();
        if (test == "same_set") run_same_set();
        if (test == "launch") run_launch();
        if (test == "mixed") run_mixed();
        if (test == "errors") run_errors();
        if (test == "invalidate") run_invalidate();
        if (test == "misses") run_misses();
        if (test == "resets") run_resets();
        if (test == "scenarios") run_scenarios();
        if (test == "replay") run_replay();
        if (test == "registers") run_registers();
        if (test == "reset_edge") run_reset_edge();
      join
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    // Close the run: nothing owed, credits back with the L2, no invalidate busy
    drain("end of run");
    cycles(20);
    if (u_l2.credits != 2) fail($sformatf("L2 holds %0d fill credits at the end, expected 2", u_l2.credits));
    axi_read(REG_STATUS, status);
    if (status !== 32'h0) fail($sformatf("STATUS %h at the end", status));
    note($sformatf("%0d loads, %0d launches, %0d grants, %0d fills, %0d lost in reset, %0d mismatches",
                   u_ref.loads_answered, u_ref.launches_accepted, u_ref.grants, u_l2.fills, u_ref.lost_in_reset,
                   error_total));
    if (error_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
