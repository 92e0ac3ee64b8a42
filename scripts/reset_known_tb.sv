// Control outputs after reset
`timescale 1ns/1ps

module reset_known_tb;

  import dpc_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  // Clock, resets and test
  logic                   clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ctrl_rst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // Launch request and grant
  logic          launch_req_valid = 1'b0;
  wire           launch_req_ready;
  logic [7:0]    launch_req_wave = '0;
  logic [3:0]    launch_req_vmid = '0;
  logic [47:6]   launch_req_table = '0;
  logic [4:0]    launch_req_count = '0;
  wire           launch_grant_valid;
  logic          launch_grant_ready = 1'b1;
  wire  [7:0]    launch_grant_wave;
  wire           launch_grant_err;

  // Scalar loads
  logic          sload0_valid = 1'b0;
  wire           sload0_ready;
  logic [47:5]   sload0_addr = '0;
  logic [3:0]    sload0_vmid = '0;
  logic [7:0]    sload0_wave = '0;
  logic [6:0]    sload0_sgpr = '0;
  logic          sload1_valid = 1'b0;
  wire           sload1_ready;
  logic [47:5]   sload1_addr = '0;
  logic [3:0]    sload1_vmid = '0;
  logic [7:0]    sload1_wave = '0;
  logic [6:0]    sload1_sgpr = '0;

  // Preload ports
  wire           preload0_valid;
  logic          preload0_ready = 1'b1;
  wire  [255:0]  preload0_data;
  wire  [7:0]    preload0_mask;
  wire  [7:0]    preload0_wave;
  wire  [6:0]    preload0_sgpr;
  wire           preload0_err;
  wire           preload1_valid;
  logic          preload1_ready = 1'b1;
  wire  [255:0]  preload1_data;
  wire  [7:0]    preload1_mask;
  wire  [7:0]    preload1_wave;
  wire  [6:0]    preload1_sgpr;
  wire           preload1_err;

  // Fill link
  wire           fill_req_valid;
  logic          fill_req_ready = 1'b1;
  wire  [47:6]   fill_req_addr;
  wire  [3:0]    fill_req_vmid;
  wire  [4:0]    fill_req_id;
  logic          fill_rsp_valid = 1'b0;
  logic [4:0]    fill_rsp_id = '0;
  logic [511:0]  fill_rsp_data = '0;
  logic          fill_rsp_err = 1'b0;
  wire           fill_rsp_credit;

  // Control
  wire           ctrl_clk_out;
  logic          axi_awvalid = 1'b0;
  wire           axi_awready;
  logic [11:0]   axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  wire           axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  wire           axi_bvalid;
  logic          axi_bready = 1'b1;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  wire           axi_arready;
  logic [11:0]   axi_araddr = '0;
  wire           axi_rvalid;
  logic          axi_rready = 1'b1;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;

  int unknown_cycles;
  int checked_cycles;

  boreray_dpc dut (.*);

  always #0.5 clk = ~clk;

  // Check every control output in one cycle
  task automatic check_outputs(string phase, int cycle);
    logic [17:0] control;
    control = {launch_req_ready, launch_grant_valid, sload0_ready, sload1_ready,
               preload0_valid, preload1_valid, fill_req_valid, fill_rsp_credit,
               axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
               ctrl_clk_out};
    checked_cycles++;
    if ($isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 8) begin
        $error("reset_known_tb: %s, cycle %0d: unknown control output: launch_req_ready=%b launch_grant_valid=%b sload0_ready=%b sload1_ready=%b preload0_valid=%b preload1_valid=%b fill_req_valid=%b fill_rsp_credit=%b axi_awready=%b axi_wready=%b axi_bvalid=%b axi_bresp=%b axi_arready=%b axi_rvalid=%b axi_rresp=%b ctrl_clk_out=%b",
               phase, cycle, launch_req_ready, launch_grant_valid, sload0_ready, sload1_ready,
               preload0_valid, preload1_valid, fill_req_valid, fill_rsp_credit,
               axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, ctrl_clk_out);
      end
    end
  endtask

  // Watch the outputs for a number of cycles, sampling between edges
  task automatic watch(string phase, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(phase, cycle);
    end
  endtask

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;

    // Start from unknown state with both resets low
    $display("reset_known_tb: both resets low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("reset_known_tb: both resets released");
    watch("after both resets", WATCH_CYCLES);

    // Reset the core domain alone
    core_rst_n = 1'b0;
    $display("reset_known_tb: core reset alone");
    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n = 1'b1;
    watch("after the core reset", WATCH_CYCLES);

    // Reset the control domain alone
    ctrl_rst_n = 1'b0;
    $display("reset_known_tb: control reset alone");
    repeat (RESET_CYCLES) @(posedge clk);
    ctrl_rst_n = 1'b1;
    watch("after the control reset", WATCH_CYCLES);

    if (unknown_cycles == 0) begin
      $display("RESET KNOWN PASS: %0d samples of 16 control outputs", checked_cycles);
    end
    else begin
      $display("RESET KNOWN FAIL: %0d of %0d samples hold an unknown control output", unknown_cycles, checked_cycles);
    end
    $finish;
  end

endmodule
