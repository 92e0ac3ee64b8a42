// Top with one ready that no reset sets
module boreray_dpc
  import dpc_pkg::*;
(
  // Clock, resets and test
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      ctrl_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // Launch request
  input  logic                      launch_req_valid,
  output logic                      launch_req_ready,
  input  logic [7:0]                launch_req_wave,
  input  logic [3:0]                launch_req_vmid,
  input  logic [47:6]               launch_req_table,
  input  logic [4:0]                launch_req_count,

  // Launch grant
  output logic                      launch_grant_valid,
  input  logic                      launch_grant_ready,
  output logic [7:0]                launch_grant_wave,
  output logic                      launch_grant_err,

  // Scalar load 0
  input  logic                      sload0_valid,
  output logic                      sload0_ready,
  input  logic [47:5]               sload0_addr,
  input  logic [3:0]                sload0_vmid,
  input  logic [7:0]                sload0_wave,
  input  logic [6:0]                sload0_sgpr,

  // Scalar load 1
  input  logic                      sload1_valid,
  output logic                      sload1_ready,
  input  logic [47:5]               sload1_addr,
  input  logic [3:0]                sload1_vmid,
  input  logic [7:0]                sload1_wave,
  input  logic [6:0]                sload1_sgpr,

  // Preload port 0
  output logic                      preload0_valid,
  input  logic                      preload0_ready,
  output logic [255:0]              preload0_data,
  output logic [7:0]                preload0_mask,
  output logic [7:0]                preload0_wave,
  output logic [6:0]                preload0_sgpr,
  output logic                      preload0_err,

  // Preload port 1
  output logic                      preload1_valid,
  input  logic                      preload1_ready,
  output logic [255:0]              preload1_data,
  output logic [7:0]                preload1_mask,
  output logic [7:0]                preload1_wave,
  output logic [6:0]                preload1_sgpr,
  output logic                      preload1_err,

  // Fill request
  output logic                      fill_req_valid,
  input  logic                      fill_req_ready,
  output logic [47:6]               fill_req_addr,
  output logic [3:0]                fill_req_vmid,
  output logic [4:0]                fill_req_id,

  // Fill return, credited
  input  logic                      fill_rsp_valid,
  input  logic [4:0]                fill_rsp_id,
  input  logic [511:0]              fill_rsp_data,
  input  logic                      fill_rsp_err,
  output logic                      fill_rsp_credit,

  // Control, AXI4-Lite on the control clock
  output logic                      ctrl_clk_out,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [11:0]               axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [11:0]               axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp
);

  logic awready_held;

  // Leave this ready without a reset
  always_ff @(posedge clk) begin
    if (axi_awvalid) begin
      awready_held <= 1'b1;
    end
  end

  assign scan_out = '0;
  assign launch_req_ready = '0;
  assign launch_grant_valid = '0;
  assign launch_grant_wave = '0;
  assign launch_grant_err = '0;
  assign sload0_ready = '0;
  assign sload1_ready = '0;
  assign preload0_valid = '0;
  assign preload0_data = '0;
  assign preload0_mask = '0;
  assign preload0_wave = '0;
  assign preload0_sgpr = '0;
  assign preload0_err = '0;
  assign preload1_valid = '0;
  assign preload1_data = '0;
  assign preload1_mask = '0;
  assign preload1_wave = '0;
  assign preload1_sgpr = '0;
  assign preload1_err = '0;
  assign fill_req_valid = '0;
  assign fill_req_addr = '0;
  assign fill_req_vmid = '0;
  assign fill_req_id = '0;
  assign fill_rsp_credit = '0;
  assign ctrl_clk_out = clk;
  assign axi_awready = awready_held;
  assign axi_wready = '0;
  assign axi_bvalid = '0;
  assign axi_bresp = '0;
  assign axi_arready = '0;
  assign axi_rvalid = '0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;

endmodule
