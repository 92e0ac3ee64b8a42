// Bind-table walker and launch gate
module dpc_walker
  import dpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Test
  // Scan is stitched after synthesis, so the test inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_WALKER-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_WALKER-1:0]    scan_out,

  // Launch request
  input  logic                      launch_req_valid,
  output logic                      launch_req_ready,
  input  logic [WAVE_W-1:0]         launch_req_wave,
  input  logic [VMID_W-1:0]         launch_req_vmid,
  input  logic [47:6]               launch_req_table,
  input  logic [4:0]                launch_req_count,

  // Launch grant
  output logic                      launch_grant_valid,
  input  logic                      launch_grant_ready,
  output logic [WAVE_W-1:0]         launch_grant_wave,
  output logic                      launch_grant_err,

  // Lookup lane into the banks
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [1:0]                req_kind,
  output logic [1:0]                req_dest,
  output logic [VMID_W-1:0]         req_vmid,
  output logic [47:2]               req_addr,
  output logic [2:0]                req_last,
  output logic [META_W-1:0]         req_meta,

  // Table read responses
  input  logic                      resp_valid,
  output logic                      resp_ready,
  // Table reads always return all eight dwords, and entry bits [63:56] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HALF_BITS-1:0]      resp_data,
  input  logic [7:0]                resp_mask,
  input  logic [META_W-1:0]         resp_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      resp_err,

  // Fetch completions from the four banks
  input  logic [BANKS-1:0]          done_valid,
  input  logic [BANKS*SLOT_W-1:0]   done_slot,

  // Launch preloads accepted on the preload ports
  input  logic [1:0]                preload_ack_valid,
  input  logic [1:0]                preload_ack_err
);

  // Lookup lane fields: kind, dest, vmid, addr, last, meta
  localparam int LOOKUP_W = 2 + 2 + VMID_W + 46 + 3 + META_W;
  localparam int SOURCE_TABLE = 0;
  localparam int SOURCE_FETCH = 1;
  localparam int SOURCE_PRELOAD = 2;

  logic                     running;
  logic                     accept;
  logic                     held;
  logic [WAVE_W-1:0]        held_wave;
  logic [VMID_W-1:0]        held_vmid;
  logic [47:6]              held_table;
  logic [4:0]               held_count;
  logic                     admit;

  logic                     slot_available;
  logic                     slot_spare;
  logic [SLOT_W-1:0]        allocate_slot;
  logic [WAVES-1:0]         walked;
  logic [WAVES-1:0]         settled;

  logic                     launch_empty;
  logic                     launch_full;
  logic                     launch_pop;
  logic [SLOT_W-1:0]        launch_slot;
  logic [VMID_W-1:0]        launch_vmid;
  logic [4:0]               launch_count;
  logic [47:6]              launch_table;

  logic                     table_valid;
  logic [47:2]              table_address;
  logic [1:0]               table_last_entry;
  logic                     response_done;

  logic [SLOT_W-1:0]        walker_slot;
  logic                     walker_read_request;
  logic                     walker_write_enable;
  logic [WAVE_W-1:0]        walker_tag;
  logic [VMID_W-1:0]        walker_vmid;
  logic [6:0]               walker_head;
  logic [5:0]               walker_count;
  logic                     walker_err;

  logic                     record_read_enable;
  logic [SLOT_W-1:0]        record_read_slot;
  // Leave the spare bits of records and map entries unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              record_read_data;
  logic [63:0]              map_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     record_write_enable;
  logic [SLOT_W-1:0]        record_write_slot;
  logic [63:0]              record_write_data;
  logic [WAVE_W-1:0]        record_tag;
  logic [VMID_W-1:0]        record_vmid;
  logic [6:0]               record_head;
  logic [5:0]               record_count;
  logic                     record_err;

  logic [6:0]               map_free_index;
  logic [7:0]               map_free_count;
  logic                     map_write_enable;
  logic [47:2]              map_write_descriptor;
  logic [2:0]               map_write_last;
  logic [SGPR_W-1:0]        map_write_sgpr;
  logic [6:0]               map_write_next;
  logic [3:0]               map_return_count;
  logic                     map_read_enable;
  logic [6:0]               map_read_index;
  logic                     map_release;
  logic [6:0]               map_release_index;

  logic                     fetch_valid;
  logic [VMID_W-1:0]        fetch_vmid;
  logic [47:6]              fetch_line;

  logic                     release_valid;
  logic [SLOT_W-1:0]        release_slot;
  logic                     release_empty;
  logic [SLOT_W-1:0]        release_head;
  logic                     release_pop;
  logic                     sequencer_read_request;

  logic                     preload_valid;
  logic [1:0]               preload_dest;
  logic [VMID_W-1:0]        preload_vmid;
  logic [47:2]              preload_address;
  logic [2:0]               preload_last;
  logic [META_W-1:0]        preload_meta;

  logic                     grant_full;
  logic                     grant_push;
  logic [SLOT_W-1:0]        grant_slot;
  logic [WAVE_W-1:0]        grant_tag;
  logic [5:0]               grant_entries;
  logic [5:0]               free_entries;
  logic                     grant_err;
  logic                     free_valid;
  logic [SLOT_W-1:0]        free_slot;

  logic [2:0]               source_valid;
  logic [2:0]               source_taken;
  logic [2:0][LOOKUP_W-1:0] source_lookup;

  logic [223:0]             response_entries;

  // Tie off own scan outputs
  assign scan_out = '0;

  // Hold launches off until the cycle after reset
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // Hold an accepted launch until a slot and its map entries are free
  // Ready depends on state alone, and with the held launch counted no more than WAVES waves are in the block.
  assign admit = held
              && slot_available
              && !launch_full
              && map_free_count >= {2'b00, held_count, 1'b0};
  // The reset gates ready too, since running falls one edge after the reset that clears the slots
  assign launch_req_ready = running && rst_n && (held ? admit && slot_spare : slot_available);
  assign accept = launch_req_valid && launch_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (admit) begin
      held <= 1'b0;
    end
  end

  // Take a count above 16 as 16
  always_ff @(posedge clk) begin
    if (accept) begin
      held_wave <= launch_req_wave;
      held_vmid <= launch_req_vmid;
      held_table <= launch_req_table;
      held_count <= launch_req_count[4] ? 5'd16 : launch_req_count;
    end
  end

  dpc_gate_slots u_slots (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_available  (slot_available),
    .slot_spare      (slot_spare),
    .allocate_slot   (allocate_slot),
    .allocate        (admit),
    .allocate_halves (3'((held_count + 5'd3) >> 2)),
    .half_done       (response_done),
    .half_slot       (walker_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .walked          (walked)
  );

  // Queue launches for the table reader
  dpc_walker_fifo #(
    .WIDTH (SLOT_W + VMID_W + 5 + 42),
    .DEPTH (4)
  ) u_launch_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (admit && held_count != 5'd0),
    .push_data ({allocate_slot, held_vmid, held_count, held_table}),
    .pop       (launch_pop),
    .head      ({launch_slot, launch_vmid, launch_count, launch_table}),
    .empty     (launch_empty),
    .full      (launch_full)
  );

  dpc_walker_table u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch_empty    (launch_empty),
    .launch_pop      (launch_pop),
    .launch_count    (launch_count),
    .launch_table    (launch_table),
    .read_valid      (table_valid),
    .read_taken      (source_taken[SOURCE_TABLE]),
    .read_address    (table_address),
    .read_last_entry (table_last_entry),
    .response_done   (response_done)
  );

  // Take the four entries of a table half
  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign response_entries[index*56 +: 56] = resp_data[index*64 +: 56];
  end

  dpc_walker_entries u_entries (
    .clk                  (clk),
    .rst_n                (rst_n),
    .response_valid       (resp_valid),
    .response_ready       (resp_ready),
    .response_entries     (response_entries),
    .response_slot        (resp_meta[SLOT_W-1:0]),
    .response_last_entry  (resp_meta[SLOT_W +: 2]),
    .response_err         (resp_err),
    .response_done        (response_done),
    .record_slot          (walker_slot),
    .record_read_request  (walker_read_request),
    .record_read_tag      (record_tag),
    .record_read_vmid     (record_vmid),
    .record_read_head     (record_head),
    .record_read_count    (record_count),
    .record_read_err      (record_err),
    .record_write_hold    (admit),
    .record_write_enable  (walker_write_enable),
    .record_write_tag     (walker_tag),
    .record_write_vmid    (walker_vmid),
    .record_write_head    (walker_head),
    .record_write_count   (walker_count),
    .record_write_err     (walker_err),
    .map_free_index       (map_free_index),
    .map_write_enable     (map_write_enable),
    .map_write_descriptor (map_write_descriptor),
    .map_write_last       (map_write_last),
    .map_write_sgpr       (map_write_sgpr),
    .map_write_next       (map_write_next),
    .map_return_count     (map_return_count),
    .fetch_valid          (fetch_valid),
    .fetch_taken          (source_taken[SOURCE_FETCH]),
    .fetch_vmid           (fetch_vmid),
    .fetch_line           (fetch_line)
  );

  // Share the record read port
  // The walker goes first. It reads at most once every three cycles, so the sequencer still gets the port.
  assign record_read_enable = walker_read_request || sequencer_read_request;
  assign record_read_slot = walker_read_request ? walker_slot : release_head;

  // Write the record at admission, or else the walker's update
  assign record_write_enable = admit || walker_write_enable;
  assign record_write_slot = admit ? allocate_slot : walker_slot;
  assign record_write_data = admit
                           ? {38'd0, 1'b0, 6'd0, 7'd0, held_vmid, held_wave}
                           : {38'd0, walker_err, walker_count, walker_head, walker_vmid, walker_tag};
  assign {record_err, record_count, record_head, record_vmid, record_tag} = record_read_data[25:0];

  dpc_rf_64x64 u_wave_records (
    .clk           (clk),
    .read_enable   (record_read_enable),
    .read_address  ({1'b0, record_read_slot}),
    .read_data     (record_read_data),
    .write_enable  (record_write_enable),
    .write_address ({1'b0, record_write_slot}),
    .write_data    (record_write_data)
  );

  dpc_walker_map_pool u_map_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (map_write_enable),
    .free_index    (map_free_index),
    .release_valid (map_release),
    .release_index (map_release_index),
    .reserve_count (admit ? {held_count, 1'b0} : 6'd0),
    .return_count  (response_done ? map_return_count : 4'd0),
    .grant_count   (free_valid ? free_entries : 6'd0),
    .free_count    (map_free_count)
  );

  dpc_rf_128x64 u_preload_map (
    .clk           (clk),
    .read_enable   (map_read_enable),
    .read_address  (map_read_index),
    .read_data     (map_read_data),
    .write_enable  (map_write_enable),
    .write_address (map_free_index),
    .write_data    ({1'b0, map_write_next, map_write_sgpr, map_write_last, map_write_descriptor})
  );

  dpc_gate_counters u_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (req_valid),
    .lane_ready (req_ready),
    .lane_kind  (req_kind),
    .lane_slot  (req_meta[SLOT_W-1:0]),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .settled    (settled)
  );

  dpc_gate_age u_age (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (admit),
    .allocate_slot (allocate_slot),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .candidate     (walked & settled),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // Queue released waves for the sequencer
  // The queue holds one entry per wave slot, so it cannot overflow.
  /* verilator lint_off PINCONNECTEMPTY */
  dpc_walker_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (WAVES)
  ) u_release_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (release_valid),
    .push_data (release_slot),
    .pop       (release_pop),
    .head      (release_head),
    .empty     (release_empty),
    .full      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dpc_gate_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .release_empty       (release_empty),
    .release_slot        (release_head),
    .release_pop         (release_pop),
    .record_read_request (sequencer_read_request),
    .record_read_grant   (!walker_read_request),
    .record_tag          (record_tag),
    .record_vmid         (record_vmid),
    .record_head         (record_head),
    .record_count        (record_count),
    .record_err          (record_err),
    .map_read_enable     (map_read_enable),
    .map_read_index      (map_read_index),
    .map_descriptor      (map_read_data[45:0]),
    .map_last            (map_read_data[48:46]),
    .map_sgpr            (map_read_data[55:49]),
    .map_next            (map_read_data[62:56]),
    .map_release         (map_release),
    .map_release_index   (map_release_index),
    .preload_valid       (preload_valid),
    .preload_taken       (source_taken[SOURCE_PRELOAD]),
    .preload_dest        (preload_dest),
    .preload_vmid        (preload_vmid),
    .preload_address     (preload_address),
    .preload_last        (preload_last),
    .preload_meta        (preload_meta),
    .preload_ack_valid   (preload_ack_valid),
    .preload_ack_err     (preload_ack_err),
    .grant_full          (grant_full),
    .grant_push          (grant_push),
    .grant_slot          (grant_slot),
    .grant_tag           (grant_tag),
    .grant_entries       (grant_entries),
    .grant_err           (grant_err)
  );

  dpc_gate_grant_queue u_grant_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (grant_push),
    .push_slot    (grant_slot),
    .push_tag     (grant_tag),
    .push_entries (grant_entries),
    .push_err     (grant_err),
    .full         (grant_full),
    .grant_valid  (launch_grant_valid),
    .grant_ready  (launch_grant_ready),
    .grant_wave   (launch_grant_wave),
    .grant_err    (launch_grant_err),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .free_entries (free_entries)
  );

  // Arbitrate the lookup lane round-robin
  assign source_valid[SOURCE_TABLE] = table_valid;
  assign source_lookup[SOURCE_TABLE] = {KIND_TABLE, DEST_WALKER, launch_vmid, table_address, 3'd7,
                                        {(META_W - SLOT_W - 2){1'b0}}, table_last_entry, launch_slot};
  assign source_valid[SOURCE_FETCH] = fetch_valid;
  assign source_lookup[SOURCE_FETCH] = {KIND_FETCH, DEST_WALKER, fetch_vmid, fetch_line, 4'd0, 3'd7,
                                        {(META_W - SLOT_W){1'b0}}, walker_slot};
  assign source_valid[SOURCE_PRELOAD] = preload_valid;
  assign source_lookup[SOURCE_PRELOAD] = {KIND_PRELOAD, preload_dest, preload_vmid, preload_address,
                                          preload_last, preload_meta};

  dpc_walker_lane #(
    .SOURCES (3),
    .WIDTH   (LOOKUP_W)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .source_valid  (source_valid),
    .source_taken  (source_taken),
    .source_lookup (source_lookup),
    .lane_valid    (req_valid),
    .lane_ready    (req_ready),
    .lane_lookup   ({req_kind, req_dest, req_vmid, req_addr, req_last, req_meta})
  );

endmodule
