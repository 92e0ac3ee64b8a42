// Return crossbar
module dpc_top_return_xbar
  import dpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Bank responses
  input  logic [BANKS-1:0]                  resp_valid,
  output logic [BANKS-1:0]                  resp_ready,
  input  logic [BANKS-1:0][1:0]             resp_kind,
  input  logic [BANKS-1:0][1:0]             resp_dest,
  input  logic [BANKS-1:0][HALF_BITS-1:0]   resp_data,
  input  logic [BANKS-1:0][7:0]             resp_mask,
  input  logic [BANKS-1:0][META_W-1:0]      resp_meta,
  input  logic [BANKS-1:0]                  resp_err,

  // Preload ports
  output logic [1:0]                        preload_valid,
  input  logic [1:0]                        preload_ready,
  output logic [1:0][HALF_BITS-1:0]         preload_data,
  output logic [1:0][7:0]                   preload_mask,
  output logic [1:0][META_W-1:0]            preload_meta,
  output logic [1:0]                        preload_err,

  // Walker table responses
  output logic                              walker_valid,
  input  logic                              walker_ready,
  output logic [HALF_BITS-1:0]              walker_data,
  output logic [7:0]                        walker_mask,
  output logic [META_W-1:0]                 walker_meta,
  output logic                              walker_err,

  // Launch preloads taken by the preload ports
  output logic [1:0]                        ack_valid,
  output logic [1:0]                        ack_err
);

  localparam int TARGETS   = 3;
  localparam int WALKER    = 2;
  localparam int PAYLOAD_W = 1 + 1 + META_W + 8 + HALF_BITS;

  logic [BANKS-1:0]                  offer_valid;
  logic [BANKS-1:0]                  offer_taken;
  logic [BANKS-1:0][1:0]             offer_dest;
  logic [BANKS-1:0][PAYLOAD_W-1:0]   offer_payload;
  logic [TARGETS-1:0][BANKS-1:0]     request;
  logic [TARGETS-1:0][BANKS-1:0]     grant;
  logic [TARGETS-1:0]                open;
  logic [TARGETS-1:0]                taken;
  logic [TARGETS-1:0][PAYLOAD_W-1:0] selected;
  logic [1:0][PAYLOAD_W-1:0]         preload_payload;
  logic [1:0]                        preload_is_launch;
  logic [HALF_BITS-1:0]              walker_data_q;
  logic [7:0]                        walker_mask_q;
  logic [META_W-1:0]                 walker_meta_q;
  logic                              walker_err_q;
  logic                              walker_valid_q;

  // Register each bank's response in a response stage with a skid entry. The stage takes the hit
  // path's spare cycle, so that the route from a bank to the north strip and the crossbar's selection
  // lie in different cycles; ready comes from the skid flop alone, so no grant reaches back into the
  // bank in the cycle it is made
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dpc_top_skid #(.WIDTH(2 + PAYLOAD_W)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (resp_valid[bank]),
      .in_ready  (resp_ready[bank]),
      .in_data   ({resp_dest[bank], resp_kind[bank] == KIND_PRELOAD, resp_err[bank], resp_meta[bank],
                   resp_mask[bank], resp_data[bank]}),
      .out_valid (offer_valid[bank]),
      .out_ready (offer_taken[bank]),
      .out_data  ({offer_dest[bank], offer_payload[bank]})
    );
  end

  // Sort offers by target
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[0][bank]      = offer_valid[bank] & ~offer_dest[bank][1] & ~offer_dest[bank][0];
      request[1][bank]      = offer_valid[bank] & ~offer_dest[bank][1] & offer_dest[bank][0];
      request[WALKER][bank] = offer_valid[bank] & offer_dest[bank][1];
    end
  end

  // Pick one bank per target
  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    dpc_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[target]),
      .advance (taken[target]),
      .grant   (grant[target])
    );

    assign taken[target] = (|grant[target]) & open[target];

    always_comb begin
      selected[target] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[target][bank]) begin
          selected[target] = selected[target] | offer_payload[bank];
        end
      end
    end
  end

  // Release each offer that its target took
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      offer_taken[bank] = 1'b0;
      for (int target = 0; target < TARGETS; target++) begin
        offer_taken[bank] = offer_taken[bank] | (grant[target][bank] & open[target]);
      end
    end
  end

  // North-edge preload output registers
  for (genvar port = 0; port < 2; port++) begin : g_preload
    dpc_top_skid #(.WIDTH(PAYLOAD_W)) u_output_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (|grant[port]),
      .in_ready  (open[port]),
      .in_data   (selected[port]),
      .out_valid (preload_valid[port]),
      .out_ready (preload_ready[port]),
      .out_data  (preload_payload[port])
    );

    assign {preload_is_launch[port], preload_err[port], preload_meta[port], preload_mask[port],
            preload_data[port]} = preload_payload[port];

    // Register the launch acknowledge on its way to the walker
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_valid[port] <= 1'b0;
        ack_err[port]   <= 1'b0;
      end else begin
        ack_valid[port] <= preload_valid[port] & preload_ready[port] & preload_is_launch[port];
        ack_err[port]   <= preload_err[port];
      end
    end
  end

  // Walker response register
  assign open[WALKER] = ~walker_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_valid_q <= 1'b0;
    end else if (taken[WALKER]) begin
      walker_valid_q <= 1'b1;
    end else if (walker_ready) begin
      walker_valid_q <= 1'b0;
    end
  end

  // Load the register in every cycle in which it is empty, so that the grant enables no data flop
  always_ff @(posedge clk) begin
    if (!walker_valid_q) begin
      {walker_err_q, walker_meta_q, walker_mask_q, walker_data_q} <= selected[WALKER][PAYLOAD_W-2:0];
    end
  end

  assign walker_valid = walker_valid_q;
  assign walker_data  = walker_data_q;
  assign walker_mask  = walker_mask_q;
  assign walker_meta  = walker_meta_q;
  assign walker_err   = walker_err_q;

endmodule
