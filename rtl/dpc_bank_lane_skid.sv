// Lane skid register
module dpc_bank_lane_skid
  import dpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Lane from the top
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [1:0]        req_kind,
  input  logic [1:0]        req_dest,
  input  logic [VMID_W-1:0] req_vmid,
  input  logic [47:2]       req_addr,
  input  logic [2:0]        req_last,
  input  logic [META_W-1:0] req_meta,

  // Towards the arbiter
  output logic              lane_valid,
  input  logic              lane_grant,
  output logic [1:0]        lane_kind,
  output logic [1:0]        lane_dest,
  output logic [VMID_W-1:0] lane_vmid,
  output logic [47:2]       lane_addr,
  output logic [2:0]        lane_last,
  output logic [META_W-1:0] lane_meta
);

  localparam int WIDTH = 2 + 2 + VMID_W + 46 + 3 + META_W;

  logic             held;
  logic [WIDTH-1:0] held_request;
  logic             capture;

  // Ready is the register alone, so nothing inside the bank reaches the top in the same cycle
  assign req_ready  = !held;
  assign lane_valid = held || req_valid;
  assign capture    = req_valid && !held && !lane_grant;

  // Keep a request that lost arbitration until it is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (capture) begin
      held <= 1'b1;
    end else if (lane_grant) begin
      held <= 1'b0;
    end
  end

  dpc_bank_gated_register #(.WIDTH(WIDTH)) u_request (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .d       ({req_kind, req_dest, req_vmid, req_addr, req_last, req_meta}),
    .q       (held_request)
  );

  assign {lane_kind, lane_dest, lane_vmid, lane_addr, lane_last, lane_meta} =
    held ? held_request : {req_kind, req_dest, req_vmid, req_addr, req_last, req_meta};

endmodule
