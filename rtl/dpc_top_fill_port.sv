// Fill port
module dpc_top_fill_port
  import dpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Bank fill requests
  input  logic [BANKS-1:0]                  bank_req_valid,
  output logic [BANKS-1:0]                  bank_req_ready,
  input  logic [BANKS-1:0][47:6]            bank_req_addr,
  input  logic [BANKS-1:0][VMID_W-1:0]      bank_req_vmid,
  input  logic [BANKS-1:0][MSHR_W-1:0]      bank_req_mshr,

  // Fill request port
  output logic                              fill_req_valid,
  input  logic                              fill_req_ready,
  output logic [47:6]                       fill_req_addr,
  output logic [VMID_W-1:0]                 fill_req_vmid,
  output logic [FILL_ID_W-1:0]              fill_req_id,

  // Fill return port
  input  logic                              fill_rsp_valid,
  // Bit 4 of a returned identifier is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FILL_ID_W-1:0]              fill_rsp_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]              fill_rsp_data,
  input  logic                              fill_rsp_err,
  output logic                              fill_rsp_credit,

  // Fill bus
  output logic [BANKS-1:0]                  fill_valid,
  input  logic [BANKS-1:0]                  fill_ready,
  output logic [MSHR_W-1:0]                 fill_mshr,
  output logic [LINE_BITS-1:0]              fill_data,
  output logic                              fill_err
);

  localparam int REQUEST_W = 42 + VMID_W + 2 + MSHR_W;
  localparam int BANK_REQUEST_W = 42 + VMID_W + MSHR_W;
  // Copies of the offer select, one for each 32-bit slice of the fill bus
  localparam int OFFER_COPIES = LINE_BITS / 32;

  logic [BANKS-1:0]                     staged_valid;
  logic [BANKS-1:0]                     staged_taken;
  logic [BANKS-1:0][BANK_REQUEST_W-1:0] staged_request;
  logic [BANKS-1:0][47:6]               staged_addr;
  logic [BANKS-1:0][VMID_W-1:0]         staged_vmid;
  logic [BANKS-1:0][MSHR_W-1:0]         staged_mshr;
  logic [BANKS-1:0]                     grant;
  logic                                 request_open;
  logic                                 request_taken;
  logic [REQUEST_W-1:0]                 request_selected;
  logic [REQUEST_W-1:0]                 request_held;
  logic [1:0]                           held_bank;
  logic [MSHR_W-1:0]                    held_mshr;

  logic [1:0]                  entry_valid;
  logic [1:0][1:0]             entry_bank;
  logic [1:0][MSHR_W-1:0]      entry_mshr;
  logic [1:0]                  entry_err;
  logic [1:0][LINE_BITS-1:0]   entry_data;
  logic                        older;
  logic                        offer_valid;
  logic                        offer_entry;
  logic [OFFER_COPIES-1:0]     offer_entry_copy;
  logic                        offer_entry_next;
  logic [1:0]                  offer_bank;
  logic                        taken;
  logic                        slot;
  logic [1:0]                  remaining;
  logic [1:0]                  valid_next;
  logic                        older_next;
  logic                        oldest;
  logic                        refused;
  logic                        switch_entry;

  // Register each bank's fill request where it arrives, with a skid entry whose ready is a flop, so
  // that no bank's request reaches the arbiter, the other banks' ready or the request register in the
  // cycle in which it leaves the bank. This costs the miss path one cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dpc_top_skid #(.WIDTH(BANK_REQUEST_W)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bank_req_valid[bank]),
      .in_ready  (bank_req_ready[bank]),
      .in_data   ({bank_req_addr[bank], bank_req_vmid[bank], bank_req_mshr[bank]}),
      .out_valid (staged_valid[bank]),
      .out_ready (staged_taken[bank]),
      .out_data  (staged_request[bank])
    );

    assign {staged_addr[bank], staged_vmid[bank], staged_mshr[bank]} = staged_request[bank];
  end

  // Pick one bank's fill request
  dpc_top_arbiter u_request_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (staged_valid),
    .advance (request_taken),
    .grant   (grant)
  );

  assign request_taken = (|grant) & request_open;
  assign staged_taken  = grant & {BANKS{request_open}};

  always_comb begin
    request_selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant[bank]) begin
        request_selected = request_selected | {staged_addr[bank], staged_vmid[bank], 2'(bank),
                                               staged_mshr[bank]};
      end
    end
  end

  // East-edge fill request register
  dpc_top_skid #(.WIDTH(REQUEST_W)) u_request_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|grant),
    .in_ready  (request_open),
    .in_data   (request_selected),
    .out_valid (fill_req_valid),
    .out_ready (fill_req_ready),
    .out_data  (request_held)
  );

  assign {fill_req_addr, fill_req_vmid, held_bank, held_mshr} = request_held;
  assign fill_req_id = {1'b0, held_bank, held_mshr};

  // Offer one buffer entry on the fill bus
  assign offer_bank = entry_bank[offer_entry];
  assign fill_valid = {BANKS{offer_valid}} & (4'b0001 << offer_bank);
  assign fill_mshr  = entry_mshr[offer_entry];
  assign fill_err   = entry_err[offer_entry];
  assign taken      = offer_valid & fill_ready[offer_bank];

  // Each slice of the fill bus takes its select from a copy of its own, so that no one flop fans out
  // to all of the bus's multiplexers
  always_comb begin
    for (int copy = 0; copy < OFFER_COPIES; copy++) begin
      fill_data[32*copy +: 32] = entry_data[offer_entry_copy[copy]][32*copy +: 32];
    end
  end

  // Store an arriving fill in the first free entry
  assign slot = entry_valid[0];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      remaining[entry]  = entry_valid[entry] & ~(taken & (offer_entry == 1'(entry)));
      valid_next[entry] = remaining[entry] | (fill_rsp_valid & (slot == 1'(entry)));
    end
  end

  assign older_next = fill_rsp_valid ? (remaining[~slot] ? ~slot : slot) : older;

  // Offer the oldest held entry next, or else the slot that an arriving fill takes. A refused entry is
  // withdrawn for one cycle when the other held entry is for another bank, so that a bank whose set is
  // held up by its own fills never blocks the fills of other banks
  assign oldest       = (&remaining) ? older : remaining[1];
  assign refused      = offer_valid & ~taken;
  assign switch_entry = refused & remaining[~offer_entry] & (entry_bank[~offer_entry] != offer_bank);

  always_comb begin
    if (refused) begin
      offer_entry_next = offer_entry ^ switch_entry;
    end else begin
      offer_entry_next = (|remaining) ? oldest : slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      older            <= 1'b0;
      offer_valid      <= 1'b0;
      offer_entry      <= 1'b0;
      offer_entry_copy <= '0;
      fill_rsp_credit  <= 1'b0;
    end else begin
      entry_valid      <= valid_next;
      older            <= older_next;
      fill_rsp_credit  <= taken;
      offer_entry      <= offer_entry_next;
      offer_entry_copy <= {OFFER_COPIES{offer_entry_next}};
      if (!refused) begin
        offer_valid <= (|remaining) | fill_rsp_valid;
      end
    end
  end

  // Load the free entry in every cycle, so that fill_rsp_valid enables no data flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank <= '0;
      entry_mshr <= '0;
      entry_err  <= '0;
    end else if (!entry_valid[slot]) begin
      entry_bank[slot] <= fill_rsp_id[3:2];
      entry_mshr[slot] <= fill_rsp_id[MSHR_W-1:0];
      entry_err[slot]  <= fill_rsp_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid[slot]) begin
      entry_data[slot] <= fill_rsp_data;
    end
  end

endmodule
