// Descriptor and resource-constant prefetch cache
module boreray_dpc
  import dpc_pkg::*;
(
  // Clock, resets and test
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      ctrl_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // The top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Resets
  logic                               core_rst_sync_n;
  logic                               core_logic_rst_n;
  logic [BANKS-1:0]                   bank_rst_n;
  logic                               walker_rst_n;
  logic                               control_rst_sync_n;
  logic [3:0]                         control_delay_n;
  logic                               control_logic_rst_n;
  logic                               control_port_open;

  // Control clock
  logic                               control_clk;
  logic                               control_phase;

  // Walker
  logic                               walker_req_valid;
  logic                               walker_req_ready;
  logic [1:0]                         walker_req_kind;
  logic [1:0]                         walker_req_dest;
  logic [VMID_W-1:0]                  walker_req_vmid;
  logic [47:2]                        walker_req_addr;
  logic [2:0]                         walker_req_last;
  logic [META_W-1:0]                  walker_req_meta;

  // Bank lanes
  logic [BANKS-1:0][LANES-1:0]        lane_valid;
  logic [BANKS-1:0][LANES-1:0]        lane_ready;
  logic [LANES-1:0][1:0]              lane_kind;
  logic [LANES-1:0][1:0]              lane_dest;
  logic [LANES-1:0][VMID_W-1:0]       lane_vmid;
  logic [LANES-1:0][45:0]             lane_addr;
  logic [LANES-1:0][2:0]              lane_last;
  logic [LANES-1:0][META_W-1:0]       lane_meta;

  // Bank responses
  logic [BANKS-1:0]                   resp_valid;
  logic [BANKS-1:0]                   resp_ready;
  logic [BANKS-1:0][1:0]              resp_kind;
  logic [BANKS-1:0][1:0]              resp_dest;
  logic [BANKS-1:0][HALF_BITS-1:0]    resp_data;
  logic [BANKS-1:0][7:0]              resp_mask;
  logic [BANKS-1:0][META_W-1:0]       resp_meta;
  logic [BANKS-1:0]                   resp_err;

  // Preload ports and walker responses
  logic [1:0]                         preload_valid;
  logic [1:0]                         preload_ready;
  logic [1:0][HALF_BITS-1:0]          preload_data;
  logic [1:0][7:0]                    preload_mask;
  logic [1:0][META_W-1:0]             preload_meta;
  logic [1:0]                         preload_err;
  logic                               walker_resp_valid;
  logic                               walker_resp_ready;
  logic [HALF_BITS-1:0]               walker_resp_data;
  logic [7:0]                         walker_resp_mask;
  logic [META_W-1:0]                  walker_resp_meta;
  logic                               walker_resp_err;
  logic [1:0]                         preload_ack_valid;
  logic [1:0]                         preload_ack_err;

  // Fetch completions
  logic [BANKS-1:0]                   done_valid;
  logic [BANKS-1:0][SLOT_W-1:0]       done_slot;
  logic [BANKS-1:0]                   done_valid_q;
  logic [BANKS-1:0][SLOT_W-1:0]       done_slot_q;

  // Fill requests and fill bus
  logic [BANKS-1:0]                   bank_fill_req_valid;
  logic [BANKS-1:0]                   bank_fill_req_ready;
  logic [BANKS-1:0][47:6]             bank_fill_req_addr;
  logic [BANKS-1:0][VMID_W-1:0]       bank_fill_req_vmid;
  logic [BANKS-1:0][MSHR_W-1:0]       bank_fill_req_mshr;
  logic [BANKS-1:0]                   fill_valid;
  logic [BANKS-1:0]                   fill_ready;
  logic [MSHR_W-1:0]                  fill_mshr;
  logic [LINE_BITS-1:0]               fill_data;
  logic                               fill_err;

  // Maintenance and events
  logic                               inv_start;
  logic [BANKS-1:0]                   inv_busy;
  logic [BANKS-1:0][2:0]              inject_arm;
  logic [BANKS-1:0][2:0]              inject_used;
  logic [BANKS-1:0]                   event_hit;
  logic [BANKS-1:0]                   event_miss;
  logic [BANKS-1:0]                   event_fill;
  logic [BANKS-1:0]                   event_corrected;
  logic [BANKS-1:0]                   event_uncorrectable;
  logic [BANKS-1:0]                   event_poison;
  logic [BANKS-1:0][47:6]             event_addr;

  // Control registers
  logic                               invalidate_write;
  logic                               clear_write;
  logic                               inject_write;
  logic [2:0]                         inject_write_arm;
  logic [1:0]                         inject_write_bank;
  logic                               clear_counters;
  logic                               busy;
  logic [2:0]                         armed;
  logic [1:0]                         armed_bank;
  logic [5:0][31:0]                   count;
  logic [47:6]                        error_address;

  // Synchronize both resets on the core clock. The control reset is synchronized on the core clock
  // too, because the divider that makes the control clock needs it
  dpc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  dpc_sync u_ctrl_reset_sync (
    .clk      (clk),
    .async_in (ctrl_rst_n),
    .sync_out (control_rst_sync_n)
  );

  // Give each partition and the top's own core logic a reset flop of its own, so that the flow can place
  // each beside its loads. Every core flop still leaves reset in the same cycle
  always_ff @(posedge clk) begin
    core_logic_rst_n <= core_rst_sync_n;
    bank_rst_n       <= {BANKS{core_rst_sync_n}};
    walker_rst_n     <= core_rst_sync_n;
  end

  // Delay the end of the control reset for the AXI ports. The control flops follow the synchronizer,
  // while the ports open from delay stage 3, one control cycle after those flops have left reset
  always_ff @(posedge clk) begin
    control_delay_n <= {control_delay_n[2:0], control_rst_sync_n};
  end

  always_ff @(posedge control_clk) begin
    control_logic_rst_n <= control_rst_sync_n;
    control_port_open   <= control_rst_sync_n & control_delay_n[3];
  end

  // Control clock
  dpc_top_clock_div u_clock_div (
    .clk           (clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_sync_n),
    .control_rst_n (control_rst_sync_n),
    .control_clk   (control_clk),
    .control_phase (control_phase)
  );

  // Forward the gated clock itself to the AXI master
  assign ctrl_clk_out = control_clk;

  // Request crossbar
  dpc_top_request_xbar u_request_xbar (
    .clk          (clk),
    .rst_n        (core_logic_rst_n),
    .sload0_valid (sload0_valid),
    .sload0_ready (sload0_ready),
    .sload0_addr  (sload0_addr),
    .sload0_vmid  (sload0_vmid),
    .sload0_wave  (sload0_wave),
    .sload0_sgpr  (sload0_sgpr),
    .sload1_valid (sload1_valid),
    .sload1_ready (sload1_ready),
    .sload1_addr  (sload1_addr),
    .sload1_vmid  (sload1_vmid),
    .sload1_wave  (sload1_wave),
    .sload1_sgpr  (sload1_sgpr),
    .walker_valid (walker_req_valid),
    .walker_ready (walker_req_ready),
    .walker_kind  (walker_req_kind),
    .walker_dest  (walker_req_dest),
    .walker_vmid  (walker_req_vmid),
    .walker_addr  (walker_req_addr),
    .walker_last  (walker_req_last),
    .walker_meta  (walker_req_meta),
    .bank_valid   (lane_valid),
    .bank_ready   (lane_ready),
    .lane_kind    (lane_kind),
    .lane_dest    (lane_dest),
    .lane_vmid    (lane_vmid),
    .lane_addr    (lane_addr),
    .lane_last    (lane_last),
    .lane_meta    (lane_meta)
  );

  // Banks
  dpc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*SCAN_BANK +: SCAN_BANK]),
    .scan_out            (scan_out[0*SCAN_BANK +: SCAN_BANK]),
    .req_valid           (lane_valid[0]),
    .req_ready           (lane_ready[0]),
    .req_kind            (lane_kind),
    .req_dest            (lane_dest),
    .req_vmid            (lane_vmid),
    .req_addr            (lane_addr),
    .req_last            (lane_last),
    .req_meta            (lane_meta),
    .resp_valid          (resp_valid[0]),
    .resp_ready          (resp_ready[0]),
    .resp_kind           (resp_kind[0]),
    .resp_dest           (resp_dest[0]),
    .resp_data           (resp_data[0]),
    .resp_mask           (resp_mask[0]),
    .resp_meta           (resp_meta[0]),
    .resp_err            (resp_err[0]),
    .done_valid          (done_valid[0]),
    .done_slot           (done_slot[0]),
    .fill_req_valid      (bank_fill_req_valid[0]),
    .fill_req_ready      (bank_fill_req_ready[0]),
    .fill_req_addr       (bank_fill_req_addr[0]),
    .fill_req_vmid       (bank_fill_req_vmid[0]),
    .fill_req_mshr       (bank_fill_req_mshr[0]),
    .fill_valid          (fill_valid[0]),
    .fill_ready          (fill_ready[0]),
    .fill_mshr           (fill_mshr),
    .fill_data           (fill_data),
    .fill_err            (fill_err),
    .inv_start           (inv_start),
    .inv_busy            (inv_busy[0]),
    .inject_arm          (inject_arm[0]),
    .inject_used         (inject_used[0]),
    .event_hit           (event_hit[0]),
    .event_miss          (event_miss[0]),
    .event_fill          (event_fill[0]),
    .event_corrected     (event_corrected[0]),
    .event_uncorrectable (event_uncorrectable[0]),
    .event_poison        (event_poison[0]),
    .event_addr          (event_addr[0])
  );

  dpc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*SCAN_BANK +: SCAN_BANK]),
    .scan_out            (scan_out[1*SCAN_BANK +: SCAN_BANK]),
    .req_valid           (lane_valid[1]),
    .req_ready           (lane_ready[1]),
    .req_kind            (lane_kind),
    .req_dest            (lane_dest),
    .req_vmid            (lane_vmid),
    .req_addr            (lane_addr),
    .req_last            (lane_last),
    .req_meta            (lane_meta),
    .resp_valid          (resp_valid[1]),
    .resp_ready          (resp_ready[1]),
    .resp_kind           (resp_kind[1]),
    .resp_dest           (resp_dest[1]),
    .resp_data           (resp_data[1]),
    .resp_mask           (resp_mask[1]),
    .resp_meta           (resp_meta[1]),
    .resp_err            (resp_err[1]),
    .done_valid          (done_valid[1]),
    .done_slot           (done_slot[1]),
    .fill_req_valid      (bank_fill_req_valid[1]),
    .fill_req_ready      (bank_fill_req_ready[1]),
    .fill_req_addr       (bank_fill_req_addr[1]),
    .fill_req_vmid       (bank_fill_req_vmid[1]),
    .fill_req_mshr       (bank_fill_req_mshr[1]),
    .fill_valid          (fill_valid[1]),
    .fill_ready          (fill_ready[1]),
    .fill_mshr           (fill_mshr),
    .fill_data           (fill_data),
    .fill_err            (fill_err),
    .inv_start           (inv_start),
    .inv_busy            (inv_busy[1]),
    .inject_arm          (inject_arm[1]),
    .inject_used         (inject_used[1]),
    .event_hit           (event_hit[1]),
    .event_miss          (event_miss[1]),
    .event_fill          (event_fill[1]),
    .event_corrected     (event_corrected[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_poison        (event_poison[1]),
    .event_addr          (event_addr[1])
  );

  dpc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*SCAN_BANK +: SCAN_BANK]),
    .scan_out            (scan_out[2*SCAN_BANK +: SCAN_BANK]),
    .req_valid           (lane_valid[2]),
    .req_ready           (lane_ready[2]),
    .req_kind            (lane_kind),
    .req_dest            (lane_dest),
    .req_vmid            (lane_vmid),
    .req_addr            (lane_addr),
    .req_last            (lane_last),
    .req_meta            (lane_meta),
    .resp_valid          (resp_valid[2]),
    .resp_ready          (resp_ready[2]),
    .resp_kind           (resp_kind[2]),
    .resp_dest           (resp_dest[2]),
    .resp_data           (resp_data[2]),
    .resp_mask           (resp_mask[2]),
    .resp_meta           (resp_meta[2]),
    .resp_err            (resp_err[2]),
    .done_valid          (done_valid[2]),
    .done_slot           (done_slot[2]),
    .fill_req_valid      (bank_fill_req_valid[2]),
    .fill_req_ready      (bank_fill_req_ready[2]),
    .fill_req_addr       (bank_fill_req_addr[2]),
    .fill_req_vmid       (bank_fill_req_vmid[2]),
    .fill_req_mshr       (bank_fill_req_mshr[2]),
    .fill_valid          (fill_valid[2]),
    .fill_ready          (fill_ready[2]),
    .fill_mshr           (fill_mshr),
    .fill_data           (fill_data),
    .fill_err            (fill_err),
    .inv_start           (inv_start),
    .inv_busy            (inv_busy[2]),
    .inject_arm          (inject_arm[2]),
    .inject_used         (inject_used[2]),
    .event_hit           (event_hit[2]),
    .event_miss          (event_miss[2]),
    .event_fill          (event_fill[2]),
    .event_corrected     (event_corrected[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_poison        (event_poison[2]),
    .event_addr          (event_addr[2])
  );

  dpc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*SCAN_BANK +: SCAN_BANK]),
    .scan_out            (scan_out[3*SCAN_BANK +: SCAN_BANK]),
    .req_valid           (lane_valid[3]),
    .req_ready           (lane_ready[3]),
    .req_kind            (lane_kind),
    .req_dest            (lane_dest),
    .req_vmid            (lane_vmid),
    .req_addr            (lane_addr),
    .req_last            (lane_last),
    .req_meta            (lane_meta),
    .resp_valid          (resp_valid[3]),
    .resp_ready          (resp_ready[3]),
    .resp_kind           (resp_kind[3]),
    .resp_dest           (resp_dest[3]),
    .resp_data           (resp_data[3]),
    .resp_mask           (resp_mask[3]),
    .resp_meta           (resp_meta[3]),
    .resp_err            (resp_err[3]),
    .done_valid          (done_valid[3]),
    .done_slot           (done_slot[3]),
    .fill_req_valid      (bank_fill_req_valid[3]),
    .fill_req_ready      (bank_fill_req_ready[3]),
    .fill_req_addr       (bank_fill_req_addr[3]),
    .fill_req_vmid       (bank_fill_req_vmid[3]),
    .fill_req_mshr       (bank_fill_req_mshr[3]),
    .fill_valid          (fill_valid[3]),
    .fill_ready          (fill_ready[3]),
    .fill_mshr           (fill_mshr),
    .fill_data           (fill_data),
    .fill_err            (fill_err),
    .inv_start           (inv_start),
    .inv_busy            (inv_busy[3]),
    .inject_arm          (inject_arm[3]),
    .inject_used         (inject_used[3]),
    .event_hit           (event_hit[3]),
    .event_miss          (event_miss[3]),
    .event_fill          (event_fill[3]),
    .event_corrected     (event_corrected[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_poison        (event_poison[3]),
    .event_addr          (event_addr[3])
  );

  // Walker and launch gate
  dpc_walker u_walker (
    .clk                (clk),
    .rst_n              (walker_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANKS*SCAN_BANK +: SCAN_WALKER]),
    .scan_out           (scan_out[BANKS*SCAN_BANK +: SCAN_WALKER]),
    .launch_req_valid   (launch_req_valid),
    .launch_req_ready   (launch_req_ready),
    .launch_req_wave    (launch_req_wave),
    .launch_req_vmid    (launch_req_vmid),
    .launch_req_table   (launch_req_table),
    .launch_req_count   (launch_req_count),
    .launch_grant_valid (launch_grant_valid),
    .launch_grant_ready (launch_grant_ready),
    .launch_grant_wave  (launch_grant_wave),
    .launch_grant_err   (launch_grant_err),
    .req_valid          (walker_req_valid),
    .req_ready          (walker_req_ready),
    .req_kind           (walker_req_kind),
    .req_dest           (walker_req_dest),
    .req_vmid           (walker_req_vmid),
    .req_addr           (walker_req_addr),
    .req_last           (walker_req_last),
    .req_meta           (walker_req_meta),
    .resp_valid         (walker_resp_valid),
    .resp_ready         (walker_resp_ready),
    .resp_data          (walker_resp_data),
    .resp_mask          (walker_resp_mask),
    .resp_meta          (walker_resp_meta),
    .resp_err           (walker_resp_err),
    .done_valid         (done_valid_q),
    .done_slot          (done_slot_q),
    .preload_ack_valid  (preload_ack_valid),
    .preload_ack_err    (preload_ack_err)
  );

  // Register fetch completions on their way to the walker
  always_ff @(posedge clk) begin
    if (!core_logic_rst_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= done_slot;
  end

  // Return crossbar
  dpc_top_return_xbar u_return_xbar (
    .clk           (clk),
    .rst_n         (core_logic_rst_n),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_kind     (resp_kind),
    .resp_dest     (resp_dest),
    .resp_data     (resp_data),
    .resp_mask     (resp_mask),
    .resp_meta     (resp_meta),
    .resp_err      (resp_err),
    .preload_valid (preload_valid),
    .preload_ready (preload_ready),
    .preload_data  (preload_data),
    .preload_mask  (preload_mask),
    .preload_meta  (preload_meta),
    .preload_err   (preload_err),
    .walker_valid  (walker_resp_valid),
    .walker_ready  (walker_resp_ready),
    .walker_data   (walker_resp_data),
    .walker_mask   (walker_resp_mask),
    .walker_meta   (walker_resp_meta),
    .walker_err    (walker_resp_err),
    .ack_valid     (preload_ack_valid),
    .ack_err       (preload_ack_err)
  );

  // Preload ports
  assign preload_ready  = {preload1_ready, preload0_ready};

  assign preload0_valid = preload_valid[0];
  assign preload0_data  = preload_data[0];
  assign preload0_mask  = preload_mask[0];
  assign preload0_wave  = preload_meta[0][META_W-1:SGPR_W];
  assign preload0_sgpr  = preload_meta[0][SGPR_W-1:0];
  assign preload0_err   = preload_err[0];

  assign preload1_valid = preload_valid[1];
  assign preload1_data  = preload_data[1];
  assign preload1_mask  = preload_mask[1];
  assign preload1_wave  = preload_meta[1][META_W-1:SGPR_W];
  assign preload1_sgpr  = preload_meta[1][SGPR_W-1:0];
  assign preload1_err   = preload_err[1];

  // Fill port
  dpc_top_fill_port u_fill_port (
    .clk             (clk),
    .rst_n           (core_logic_rst_n),
    .bank_req_valid  (bank_fill_req_valid),
    .bank_req_ready  (bank_fill_req_ready),
    .bank_req_addr   (bank_fill_req_addr),
    .bank_req_vmid   (bank_fill_req_vmid),
    .bank_req_mshr   (bank_fill_req_mshr),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_vmid   (fill_req_vmid),
    .fill_req_id     (fill_req_id),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_id     (fill_rsp_id),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_err    (fill_rsp_err),
    .fill_rsp_credit (fill_rsp_credit),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_mshr       (fill_mshr),
    .fill_data       (fill_data),
    .fill_err        (fill_err)
  );

  // Invalidate and error injection
  dpc_top_maintenance u_maintenance (
    .clk               (clk),
    .rst_n             (core_logic_rst_n),
    .control_phase     (control_phase),
    .invalidate_write  (invalidate_write),
    .clear_write       (clear_write),
    .inject_write      (inject_write),
    .inject_write_arm  (inject_write_arm),
    .inject_write_bank (inject_write_bank),
    .inv_start         (inv_start),
    .inv_busy          (inv_busy),
    .inject_arm        (inject_arm),
    .inject_used       (inject_used),
    .clear_counters    (clear_counters),
    .busy              (busy),
    .armed             (armed),
    .armed_bank        (armed_bank)
  );

  // Event counters
  dpc_top_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_logic_rst_n),
    .clear               (clear_counters),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_fill          (event_fill),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_poison        (event_poison),
    .event_addr          (event_addr),
    .count               (count),
    .error_address       (error_address)
  );

  // Control registers on the control clock
  dpc_top_control u_control (
    .clk               (control_clk),
    .rst_n             (control_logic_rst_n),
    .port_open         (control_port_open),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .invalidate_write  (invalidate_write),
    .clear_write       (clear_write),
    .inject_write      (inject_write),
    .inject_write_arm  (inject_write_arm),
    .inject_write_bank (inject_write_bank),
    .busy              (busy),
    .core_in_reset     (~core_logic_rst_n),
    .armed             (armed),
    .armed_bank        (armed_bank),
    .count             (count),
    .error_address     (error_address)
  );

  // Tie the top's own chains; the flow stitches them after synthesis
  assign scan_out[SCAN_CHAINS-1 -: SCAN_TOP] = '0;

endmodule
