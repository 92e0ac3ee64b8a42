// Request crossbar
module dpc_top_request_xbar
  import dpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Scalar load 0
  input  logic                            sload0_valid,
  output logic                            sload0_ready,
  input  logic [47:5]                     sload0_addr,
  input  logic [VMID_W-1:0]               sload0_vmid,
  input  logic [WAVE_W-1:0]               sload0_wave,
  input  logic [SGPR_W-1:0]               sload0_sgpr,

  // Scalar load 1
  input  logic                            sload1_valid,
  output logic                            sload1_ready,
  input  logic [47:5]                     sload1_addr,
  input  logic [VMID_W-1:0]               sload1_vmid,
  input  logic [WAVE_W-1:0]               sload1_wave,
  input  logic [SGPR_W-1:0]               sload1_sgpr,

  // Walker lane
  input  logic                            walker_valid,
  output logic                            walker_ready,
  input  logic [1:0]                      walker_kind,
  input  logic [1:0]                      walker_dest,
  input  logic [VMID_W-1:0]               walker_vmid,
  input  logic [47:2]                     walker_addr,
  input  logic [2:0]                      walker_last,
  input  logic [META_W-1:0]               walker_meta,

  // Bank lanes
  output logic [BANKS-1:0][LANES-1:0]     bank_valid,
  input  logic [BANKS-1:0][LANES-1:0]     bank_ready,
  output logic [LANES-1:0][1:0]           lane_kind,
  output logic [LANES-1:0][1:0]           lane_dest,
  output logic [LANES-1:0][VMID_W-1:0]    lane_vmid,
  output logic [LANES-1:0][45:0]          lane_addr,
  output logic [LANES-1:0][2:0]           lane_last,
  output logic [LANES-1:0][META_W-1:0]    lane_meta
);

  localparam int SLOAD_W  = 43 + VMID_W + META_W + BANKS;
  localparam int WALKER_W = 2 + 2 + VMID_W + 46 + 3 + META_W + BANKS;

  logic [SLOAD_W-1:0]  sload0_in;
  logic [SLOAD_W-1:0]  sload1_in;
  logic [WALKER_W-1:0] walker_in;
  logic [SLOAD_W-1:0]  sload0_out;
  logic [SLOAD_W-1:0]  sload1_out;
  logic [WALKER_W-1:0] walker_out;

  logic [LANES-1:0]              held_valid;
  logic [LANES-1:0]              held_ready;
  logic [LANES-1:0][BANKS-1:0]   held_bank;
  logic [1:0][42:0]              sload_addr;
  logic [1:0][VMID_W-1:0]        sload_vmid;
  logic [1:0][META_W-1:0]        sload_meta;

  // Decode the bank before the input register
  assign sload0_in = {sload0_addr, sload0_vmid, sload0_wave, sload0_sgpr, 4'b0001 << sload0_addr[7:6]};
  assign sload1_in = {sload1_addr, sload1_vmid, sload1_wave, sload1_sgpr, 4'b0001 << sload1_addr[7:6]};
  assign walker_in = {walker_kind, walker_dest, walker_vmid, walker_addr, walker_last, walker_meta,
                      4'b0001 << walker_addr[7:6]};

  // West-edge input registers: an output register and a skid entry each, so that every lane leaves
  // its register without a read multiplexer on the long route to the banks
  logic sload0_register_ready;
  logic sload1_register_ready;

  // A ready flop is cleared by the same reset edge as the logic behind it, one edge after that reset is
  // asserted. The reset register gates each scalar load ready, so that no load is accepted at the first
  // edge at which the registers behind the port are in reset
  assign sload0_ready = sload0_register_ready & rst_n;
  assign sload1_ready = sload1_register_ready & rst_n;

  dpc_top_skid #(.WIDTH(SLOAD_W)) u_sload0_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sload0_valid),
    .in_ready  (sload0_register_ready),
    .in_data   (sload0_in),
    .out_valid (held_valid[LANE_SLOAD0]),
    .out_ready (held_ready[LANE_SLOAD0]),
    .out_data  (sload0_out)
  );

  dpc_top_skid #(.WIDTH(SLOAD_W)) u_sload1_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sload1_valid),
    .in_ready  (sload1_register_ready),
    .in_data   (sload1_in),
    .out_valid (held_valid[LANE_SLOAD1]),
    .out_ready (held_ready[LANE_SLOAD1]),
    .out_data  (sload1_out)
  );

  dpc_top_skid #(.WIDTH(WALKER_W)) u_walker_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (walker_valid),
    .in_ready  (walker_ready),
    .in_data   (walker_in),
    .out_valid (held_valid[LANE_WALKER]),
    .out_ready (held_ready[LANE_WALKER]),
    .out_data  (walker_out)
  );

  // Unpack the held requests
  assign {sload_addr[0], sload_vmid[0], sload_meta[0], held_bank[LANE_SLOAD0]} = sload0_out;
  assign {sload_addr[1], sload_vmid[1], sload_meta[1], held_bank[LANE_SLOAD1]} = sload1_out;
  assign {lane_kind[LANE_WALKER], lane_dest[LANE_WALKER], lane_vmid[LANE_WALKER], lane_addr[LANE_WALKER],
          lane_last[LANE_WALKER], lane_meta[LANE_WALKER], held_bank[LANE_WALKER]} = walker_out;

  // Turn scalar loads into whole-half loads for their own preload port
  assign lane_kind[LANE_SLOAD0] = KIND_LOAD;
  assign lane_dest[LANE_SLOAD0] = DEST_PRELOAD0;
  assign lane_vmid[LANE_SLOAD0] = sload_vmid[0];
  assign lane_addr[LANE_SLOAD0] = {sload_addr[0], 3'b000};
  assign lane_last[LANE_SLOAD0] = 3'd7;
  assign lane_meta[LANE_SLOAD0] = sload_meta[0];

  assign lane_kind[LANE_SLOAD1] = KIND_LOAD;
  assign lane_dest[LANE_SLOAD1] = DEST_PRELOAD1;
  assign lane_vmid[LANE_SLOAD1] = sload_vmid[1];
  assign lane_addr[LANE_SLOAD1] = {sload_addr[1], 3'b000};
  assign lane_last[LANE_SLOAD1] = 3'd7;
  assign lane_meta[LANE_SLOAD1] = sload_meta[1];

  // Steer each held request to the bank of its line
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_valid[bank][lane] = held_valid[lane] & held_bank[lane][bank];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_ready[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        held_ready[lane] = held_ready[lane] | (held_bank[lane][bank] & bank_ready[bank][lane]);
      end
    end
  end

endmodule
