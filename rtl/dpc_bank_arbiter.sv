// Lookup slot arbiter
module dpc_bank_arbiter
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Held fill
  input  logic                   fill_valid,
  input  logic                   fill_allowed,

  // Parked requests
  input  logic [MISSQ_DEPTH-1:0] replay_ready,
  input  logic [MISSQ_DEPTH-1:0] replay_fetch,

  // Lookup lanes
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES*2-1:0]     lane_kind,

  // Room downstream
  input  logic                   response_room,
  input  logic                   lookup_room,

  output logic                   take_fill,
  output logic                   take_replay,
  output logic [MISSQ_DEPTH-1:0] replay_grant,
  output logic [LANES-1:0]       lane_grant
);

  logic [MISSQ_DEPTH-1:0] replay_eligible;
  logic [MISSQ_DEPTH-1:0] replay_pick;
  logic [LANES-1:0]       lane_eligible;
  logic [LANES-1:0]       lane_pick;
  logic                   take_lane;

  // Fetches need no response room
  assign replay_eligible = replay_ready & (replay_fetch | {MISSQ_DEPTH{response_room}});

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_eligible[lane] = lane_valid[lane] && lookup_room
                            && (lane_kind[2*lane +: 2] == KIND_FETCH || response_room);
    end
  end

  // Fills first, replays second, then the lanes
  assign take_fill   = fill_valid && fill_allowed;
  assign take_replay = !take_fill && (replay_eligible != '0);
  assign take_lane   = !take_fill && !take_replay && (lane_eligible != '0);

  dpc_bank_round_robin #(.WIDTH(MISSQ_DEPTH)) u_replay_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replay_eligible),
    .advance (take_replay),
    .grant   (replay_pick)
  );

  dpc_bank_round_robin #(.WIDTH(LANES)) u_lane_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_eligible),
    .advance (take_lane),
    .grant   (lane_pick)
  );

  assign replay_grant = take_replay ? replay_pick : '0;
  assign lane_grant   = take_lane ? lane_pick : '0;

endmodule
