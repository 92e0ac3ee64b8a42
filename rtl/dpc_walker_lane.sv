// Walker lookup lane
module dpc_walker_lane #(
  parameter int SOURCES = 3,
  parameter int WIDTH = 72
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Requesters
  input  logic [SOURCES-1:0]              source_valid,
  output logic [SOURCES-1:0]              source_taken,
  input  logic [SOURCES-1:0][WIDTH-1:0]   source_lookup,

  // Lane
  output logic                            lane_valid,
  input  logic                            lane_ready,
  output logic [WIDTH-1:0]                lane_lookup
);

  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] grant;
  logic [WIDTH-1:0]   selected;
  logic               load;

  // Pick round-robin after the last grant
  // Every requester is reached within SOURCES grants, so none starves.
  always_comb begin
    grant = '0;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      for (int index = 0; index < SOURCES; index++) begin
        if (last_grant[index] && source_valid[(index + offset) % SOURCES]) begin
          grant = '0;
          grant[(index + offset) % SOURCES] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int index = 0; index < SOURCES; index++) begin
      if (grant[index]) begin
        selected = selected | source_lookup[index];
      end
    end
  end

  // Load the lane register when it is empty or sent
  assign load = !lane_valid || lane_ready;
  assign source_taken = load ? grant : '0;

  // Hold the lookup until the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_lookup <= '0;
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else if (load) begin
      lane_valid <= |source_valid;
      if (|source_valid) begin
        lane_lookup <= selected;
        last_grant <= grant;
      end
    end
  end

endmodule
