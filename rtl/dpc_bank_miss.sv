// MSHRs and miss queue
module dpc_bank_miss
  import dpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lookup leaving the compare register
  input  logic                     lookup_valid,
  input  logic                     lookup_hit,
  input  logic                     lookup_collision,
  input  logic                     lookup_replay,
  input  logic [2:0]               lookup_entry,
  input  logic [1:0]               lookup_kind,
  input  logic [1:0]               lookup_dest,
  input  logic [VMID_W-1:0]        lookup_vmid,
  input  logic [47:2]              lookup_addr,
  input  logic [2:0]               lookup_last,
  input  logic [META_W-1:0]        lookup_meta,

  // Replays
  input  logic [MISSQ_DEPTH-1:0]   replay_grant,
  output logic [MISSQ_DEPTH-1:0]   replay_ready,
  output logic [MISSQ_DEPTH-1:0]   replay_fetch,
  output logic [2:0]               replay_entry,
  output logic [1:0]               replay_kind,
  output logic [1:0]               replay_dest,
  output logic [VMID_W-1:0]        replay_vmid,
  output logic [47:2]              replay_addr,
  output logic [2:0]               replay_last,
  output logic [META_W-1:0]        replay_meta,
  output logic [3:0]               queue_count,

  // Held fill
  input  logic                     take_fill,
  input  logic [MSHR_W-1:0]        fill_mshr,
  input  logic                     fill_way,
  input  logic [MSHRS-1:0]         fill_in_flight,
  output logic [VMID_W-1:0]        fill_vmid,
  output logic [47:6]              fill_line,
  output logic [WAYS-1:0]          fill_held,

  // Fill requests
  output logic                     fill_req_valid,
  input  logic                     fill_req_ready,
  output logic [47:6]              fill_req_addr,
  output logic [VMID_W-1:0]        fill_req_vmid,
  output logic [MSHR_W-1:0]        fill_req_mshr,

  output logic                     idle
);

  localparam int PAYLOAD_W = 2 + 2 + VMID_W + 46 + 3 + META_W;

  // MSHRs
  logic [MSHRS-1:0]  mshr_valid;
  logic [MSHRS-1:0]  mshr_requested;
  logic [MSHRS-1:0]  mshr_filled;
  logic [VMID_W-1:0] mshr_vmid [MSHRS];
  logic [47:6]       mshr_line [MSHRS];

  // Miss queue state
  logic [MISSQ_DEPTH-1:0] entry_valid;
  logic [MISSQ_DEPTH-1:0] entry_issued;
  logic [MISSQ_DEPTH-1:0] entry_waiting;
  logic [MSHR_W-1:0]      entry_mshr [MISSQ_DEPTH];
  logic [MISSQ_DEPTH-1:0] entry_needs_mshr;
  logic [MISSQ_DEPTH-1:0] entry_hold;
  logic [MISSQ_DEPTH-1:0] entry_hold_way;

  // Miss queue payload
  logic [1:0]             entry_kind [MISSQ_DEPTH];
  logic [1:0]             entry_dest [MISSQ_DEPTH];
  logic [VMID_W-1:0]      entry_vmid [MISSQ_DEPTH];
  logic [47:2]            entry_addr [MISSQ_DEPTH];
  logic [2:0]             entry_last [MISSQ_DEPTH];
  logic [META_W-1:0]      entry_meta [MISSQ_DEPTH];

  logic                   park;
  logic                   complete;
  logic [MSHRS-1:0]       line_match;
  logic [MSHRS-1:0]       waiting_match;
  logic [MSHRS-1:0]       mshr_free;
  logic [MSHRS-1:0]       allocate_select;
  logic                   allocate;
  logic [MSHRS-1:0]       park_select;
  logic                   park_waiting;
  logic                   park_needs_mshr;
  logic                   park_filled_now;
  logic [MSHR_W-1:0]      park_mshr;
  logic [MSHRS-1:0]       retire;
  logic [MSHRS-1:0]       pending;
  logic [MSHRS-1:0]       send_select;
  logic                   send;
  logic [MISSQ_DEPTH-1:0] entry_free;
  logic [MISSQ_DEPTH-1:0] write_select;
  logic [MISSQ_DEPTH-1:0] repark_select;
  logic [MISSQ_DEPTH-1:0] complete_select;

  // Park a miss or a collision; a replay that hits completes
  assign park     = lookup_valid && (!lookup_hit || lookup_collision);
  assign complete = lookup_valid && lookup_replay && !park;

  // Compare the missed line with every MSHR
  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      line_match[m] = mshr_valid[m] && (mshr_vmid[m] == lookup_vmid)
                      && (mshr_line[m] == lookup_addr[47:6]);
    end
  end

  // Wait on a waiting MSHR or a new one; a retiring MSHR means replay, none free means wait for one
  assign waiting_match   = line_match & ~mshr_filled;
  assign mshr_free       = ~mshr_valid;
  assign allocate_select = mshr_free & (~mshr_free + MSHRS'(1));
  assign allocate        = park && !lookup_collision && (line_match == '0) && (mshr_free != '0);
  assign park_waiting    = !lookup_collision && ((waiting_match != '0) || allocate);
  assign park_needs_mshr = !lookup_collision && (line_match == '0) && (mshr_free == '0);
  assign park_select     = (waiting_match != '0) ? waiting_match : allocate_select;

  always_comb begin
    park_mshr = '0;
    for (int m = 0; m < MSHRS; m++) begin
      if (park_select[m]) begin
        park_mshr = MSHR_W'(m);
      end
    end
  end

  // Catch a fill taken for the same MSHR in the parking cycle
  assign park_filled_now = park_waiting && take_fill && (fill_mshr == park_mshr);

  // Retire once the fill has left the compare stage
  assign retire = mshr_valid & mshr_filled & ~fill_in_flight;

  // Send one fill request at a time, loaded only while the port is idle
  assign pending     = mshr_valid & ~mshr_requested;
  assign send_select = pending & (~pending + MSHRS'(1));
  assign send        = !fill_req_valid && (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_valid     <= '0;
      mshr_requested <= '0;
      mshr_filled    <= '0;
      fill_req_valid <= 1'b0;
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        if (allocate && allocate_select[m]) begin
          mshr_valid[m]     <= 1'b1;
          mshr_requested[m] <= 1'b0;
          mshr_filled[m]    <= 1'b0;
        end
        if (retire[m]) begin
          mshr_valid[m] <= 1'b0;
        end
        if (send && send_select[m]) begin
          mshr_requested[m] <= 1'b1;
        end
        if (take_fill && (fill_mshr == MSHR_W'(m))) begin
          mshr_filled[m] <= 1'b1;
        end
      end
      if (send) begin
        fill_req_valid <= 1'b1;
      end else if (fill_req_ready) begin
        fill_req_valid <= 1'b0;
      end
    end
  end

  // Line of each MSHR
  for (genvar m = 0; m < MSHRS; m++) begin : g_mshr
    dpc_bank_gated_register #(.WIDTH(VMID_W + 42)) u_line (
      .clk     (clk),
      .enable  (allocate && allocate_select[m]),
      .scan_en (scan_en),
      .d       ({lookup_vmid, lookup_addr[47:6]}),
      .q       ({mshr_vmid[m], mshr_line[m]})
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (send && send_select[m]) begin
        fill_req_addr <= mshr_line[m];
        fill_req_vmid <= mshr_vmid[m];
        fill_req_mshr <= MSHR_W'(m);
      end
    end
  end

  // Line of the held fill, and the ways of its set held for replays
  assign fill_vmid = mshr_vmid[fill_mshr];
  assign fill_line = mshr_line[fill_mshr];

  always_comb begin
    fill_held = '0;
    for (int k = 0; k < MISSQ_DEPTH; k++) begin
      if (entry_valid[k] && entry_hold[k] && (entry_addr[k][12:8] == fill_line[12:8])) begin
        fill_held[entry_hold_way[k]] = 1'b1;
      end
    end
  end

  // New misses take the lowest free entry, replays keep theirs
  assign entry_free   = ~entry_valid;
  assign write_select = (park && !lookup_replay) ? (entry_free & (~entry_free + MISSQ_DEPTH'(1))) : '0;

  always_comb begin
    for (int k = 0; k < MISSQ_DEPTH; k++) begin
      repark_select[k]   = park && lookup_replay && (lookup_entry == 3'(k));
      complete_select[k] = complete && (lookup_entry == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | write_select) & ~complete_select;
    end
  end

  // Track what each entry waits for
  always_ff @(posedge clk) begin
    for (int k = 0; k < MISSQ_DEPTH; k++) begin
      if (write_select[k] || repark_select[k]) begin
        entry_issued[k]     <= 1'b0;
        entry_waiting[k]    <= park_waiting && !park_filled_now;
        entry_mshr[k]       <= park_mshr;
        entry_needs_mshr[k] <= park_needs_mshr;
        if (park_filled_now) begin
          entry_hold[k]     <= 1'b1;
          entry_hold_way[k] <= fill_way;
        end else if (!(repark_select[k] && lookup_collision)) begin
          entry_hold[k]     <= 1'b0;
        end
      end else begin
        if (replay_grant[k]) begin
          entry_issued[k] <= 1'b1;
        end
        if (take_fill && entry_waiting[k] && (entry_mshr[k] == fill_mshr)) begin
          entry_waiting[k]  <= 1'b0;
          entry_hold[k]     <= 1'b1;
          entry_hold_way[k] <= fill_way;
        end
      end
    end
  end

  for (genvar k = 0; k < MISSQ_DEPTH; k++) begin : g_entry
    dpc_bank_gated_register #(.WIDTH(PAYLOAD_W)) u_entry (
      .clk     (clk),
      .enable  (write_select[k]),
      .scan_en (scan_en),
      .d       ({lookup_kind, lookup_dest, lookup_vmid, lookup_addr, lookup_last, lookup_meta}),
      .q       ({entry_kind[k], entry_dest[k], entry_vmid[k], entry_addr[k], entry_last[k], entry_meta[k]})
    );

    // Ready once its fill is in, or once an MSHR is free for a request that found none
    assign replay_ready[k] = entry_valid[k] && !entry_issued[k] && !entry_waiting[k]
                             && (!entry_needs_mshr[k] || (mshr_free != '0));
    assign replay_fetch[k] = (entry_kind[k] == KIND_FETCH);
  end

  // Select the granted entry
  always_comb begin
    replay_entry = '0;
    replay_kind  = KIND_LOAD;
    replay_dest  = DEST_PRELOAD0;
    replay_vmid  = '0;
    replay_addr  = '0;
    replay_last  = '0;
    replay_meta  = '0;
    for (int k = 0; k < MISSQ_DEPTH; k++) begin
      if (replay_grant[k]) begin
        replay_entry = 3'(k);
        replay_kind  = entry_kind[k];
        replay_dest  = entry_dest[k];
        replay_vmid  = entry_vmid[k];
        replay_addr  = entry_addr[k];
        replay_last  = entry_last[k];
        replay_meta  = entry_meta[k];
      end
    end
  end

  always_comb begin
    queue_count = '0;
    for (int k = 0; k < MISSQ_DEPTH; k++) begin
      queue_count = queue_count + 4'(entry_valid[k]);
    end
  end

  assign idle = (mshr_valid == '0) && (entry_valid == '0);

endmodule
