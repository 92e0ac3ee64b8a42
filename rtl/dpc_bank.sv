// Cache bank
module dpc_bank
  import dpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Test
  // Scan is stitched after synthesis, so test_mode and scan_in have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_BANK-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_BANK-1:0]      scan_out,

  // Lookup lanes: scalar load 0, scalar load 1, walker
  input  logic [LANES-1:0]          req_valid,
  output logic [LANES-1:0]          req_ready,
  input  logic [LANES*2-1:0]        req_kind,
  input  logic [LANES*2-1:0]        req_dest,
  input  logic [LANES*VMID_W-1:0]   req_vmid,
  input  logic [LANES*46-1:0]       req_addr,
  input  logic [LANES*3-1:0]        req_last,
  input  logic [LANES*META_W-1:0]   req_meta,

  // Read responses
  output logic                      resp_valid,
  input  logic                      resp_ready,
  output logic [1:0]                resp_kind,
  output logic [1:0]                resp_dest,
  output logic [HALF_BITS-1:0]      resp_data,
  output logic [7:0]                resp_mask,
  output logic [META_W-1:0]         resp_meta,
  output logic                      resp_err,

  // Fetch completions
  output logic                      done_valid,
  output logic [SLOT_W-1:0]         done_slot,

  // Fill requests
  output logic                      fill_req_valid,
  input  logic                      fill_req_ready,
  output logic [47:6]               fill_req_addr,
  output logic [VMID_W-1:0]         fill_req_vmid,
  output logic [MSHR_W-1:0]         fill_req_mshr,

  // Fill bus
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [MSHR_W-1:0]         fill_mshr,
  input  logic [LINE_BITS-1:0]      fill_data,
  input  logic                      fill_err,

  // Maintenance
  input  logic                      inv_start,
  output logic                      inv_busy,
  input  logic [2:0]                inject_arm,
  output logic [2:0]                inject_used,

  // Events for the counters
  output logic                      event_hit,
  output logic                      event_miss,
  output logic                      event_fill,
  output logic                      event_corrected,
  output logic                      event_uncorrectable,
  output logic                      event_poison,
  output logic [47:6]               event_addr
);

  localparam int RESPONSE_DEPTH = 8;

  // Lanes after their skid registers
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_grant;
  logic [LANES*2-1:0]          lane_kind;
  logic [LANES*2-1:0]          lane_dest;
  logic [LANES*VMID_W-1:0]     lane_vmid;
  logic [LANES*46-1:0]         lane_addr;
  logic [LANES*3-1:0]          lane_last;
  logic [LANES*META_W-1:0]     lane_meta;

  // Arbitration
  logic                        take_fill;
  logic                        take_replay;
  logic [MISSQ_DEPTH-1:0]      replay_grant;
  logic [MISSQ_DEPTH-1:0]      replay_ready;
  logic [MISSQ_DEPTH-1:0]      replay_fetch;
  logic                        fill_allowed;
  logic                        response_room;
  logic                        lookup_room;

  // Replay payload
  logic [2:0]                  replay_entry;
  logic [1:0]                  replay_kind;
  logic [1:0]                  replay_dest;
  logic [VMID_W-1:0]           replay_vmid;
  logic [47:2]                 replay_addr;
  logic [2:0]                  replay_last;
  logic [META_W-1:0]           replay_meta;
  logic [3:0]                  queue_count;

  // Held fill
  logic                        held_valid;
  logic [MSHR_W-1:0]           held_mshr;
  logic                        held_err;
  logic [VMID_W-1:0]           fill_vmid;
  logic [47:6]                 fill_line;
  logic [WAYS-1:0]             fill_held;
  logic                        fill_way;
  logic                        fill_blocked;
  logic [MSHRS-1:0]            fill_in_flight;
  logic                        inject_tag;

  // Request stage
  logic                        request_valid;
  logic                        request_fill;
  logic                        request_replay;
  logic [MSHR_W-1:0]           request_mshr;
  logic [1:0]                  request_kind;
  logic [4:0]                  request_set;
  logic                        request_way;

  // Tag macros
  logic [WAYS-1:0]             tag_chip_select;
  logic                        tag_write_enable;
  logic [4:0]                  tag_address;
  logic [TAG_CODE_W-1:0]       tag_write_data;
  logic [TAG_CODE_W-1:0]       tag_read_data0;
  logic [TAG_CODE_W-1:0]       tag_read_data1;

  // Tag stage
  logic                        tag_valid;
  logic                        tag_fill;
  logic                        tag_replay;
  logic [MSHR_W-1:0]           tag_mshr;
  logic [1:0]                  tag_kind;
  logic [4:0]                  tag_set;
  logic                        tag_half;
  logic [TAG_CODE_W-1:0]       tag_codeword;
  logic                        tag_lookup;
  logic                        tag_reads;
  logic [WAYS-1:0]             way_valid;
  logic [WAYS-1:0]             way_poison;
  logic [WAYS-1:0]             match;
  logic [WAYS-1:0]             error_single;
  logic [WAYS-1:0]             error_double;
  logic                        hit;
  logic                        hit_way;
  logic                        collision;

  // Data and check macros
  logic                        buffer_write;
  logic                        buffer_valid;
  logic [5:0]                  buffer_row;
  logic [LINE_BITS-1:0]        buffer_data;
  logic [63:0]                 buffer_check;
  logic [1:0]                  data_chip_select;
  logic                        data_write_enable;
  logic [5:0]                  data_address;
  logic [HALF_BITS-1:0]        half0_data;
  logic [HALF_BITS-1:0]        half1_data;
  logic                        check_read_enable;
  logic [5:0]                  check_read_address;
  logic [63:0]                 check_data;

  // Compare stage
  logic                        compare_valid;
  logic                        compare_replay;
  logic [2:0]                  compare_entry;
  logic [1:0]                  compare_kind;
  logic [1:0]                  compare_dest;
  logic [VMID_W-1:0]           compare_vmid;
  logic [47:2]                 compare_addr;
  logic [2:0]                  compare_last;
  logic [META_W-1:0]           compare_meta;
  logic                        compare_first;
  logic                        compare_hit;
  logic                        compare_way;
  logic                        compare_collision;
  logic                        compare_tag_corrected;
  logic                        compare_tag_uncorrectable;
  logic [WAYS-1:0]             compare_poison;
  logic                        compare_fetch;
  logic                        compare_read;

  // Data stage
  logic                        data_read;
  logic                        data_tag_corrected;
  logic                        data_tag_uncorrectable;
  logic                        data_poison;
  logic [1:0]                  data_kind;
  logic [1:0]                  data_dest;
  logic [47:6]                 data_line;
  logic [2:0]                  data_offset;
  logic [2:0]                  data_last;
  logic [META_W-1:0]           data_meta;
  logic [HALF_BITS-1:0]        data_half;
  logic [31:0]                 data_check;

  // Correct stage
  logic                        correct_read;
  logic                        correct_err;
  logic [1:0]                  correct_kind;
  logic [1:0]                  correct_dest;
  logic [2:0]                  correct_offset;
  logic [2:0]                  correct_last;
  logic [META_W-1:0]           correct_meta;
  logic [HALF_BITS-1:0]        correct_half;
  logic [HALF_BITS-1:0]        aligned_data;
  logic [7:0]                  aligned_mask;
  logic [$clog2(RESPONSE_DEPTH):0] response_count;

  // Maintenance
  logic                        miss_idle;
  logic                        drained;
  logic                        clear_all;

  // Tie the chain outputs until the flow stitches them
  assign scan_out = '0;

  // Skid register on each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpc_bank_lane_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .req_valid  (req_valid[lane]),
      .req_ready  (req_ready[lane]),
      .req_kind   (req_kind[2*lane +: 2]),
      .req_dest   (req_dest[2*lane +: 2]),
      .req_vmid   (req_vmid[VMID_W*lane +: VMID_W]),
      .req_addr   (req_addr[46*lane +: 46]),
      .req_last   (req_last[3*lane +: 3]),
      .req_meta   (req_meta[META_W*lane +: META_W]),
      .lane_valid (lane_valid[lane]),
      .lane_grant (lane_grant[lane]),
      .lane_kind  (lane_kind[2*lane +: 2]),
      .lane_dest  (lane_dest[2*lane +: 2]),
      .lane_vmid  (lane_vmid[VMID_W*lane +: VMID_W]),
      .lane_addr  (lane_addr[46*lane +: 46]),
      .lane_last  (lane_last[3*lane +: 3]),
      .lane_meta  (lane_meta[META_W*lane +: META_W])
    );
  end

  // Count reads in flight against the response queue
  logic [3:0] reads_in_flight;

  assign tag_lookup    = tag_valid && !tag_fill;
  assign tag_reads     = tag_lookup && (tag_kind != KIND_FETCH);
  assign compare_fetch = (compare_kind == KIND_FETCH);
  assign compare_read  = compare_valid && !compare_fetch && compare_hit && !compare_collision;

  assign reads_in_flight = 4'(request_valid && !request_fill && (request_kind != KIND_FETCH))
                         + 4'(tag_reads)
                         + 4'(compare_valid && !compare_fetch)
                         + 4'(data_read)
                         + 4'(correct_read)
                         + 4'(response_count);

  assign response_room = (reads_in_flight < 4'(RESPONSE_DEPTH));

  // Keep a miss queue entry for every new lookup ahead of the miss decision; replays keep their own
  logic [3:0] front_lookups;

  assign front_lookups = 4'(request_valid && !request_fill && !request_replay)
                       + 4'(tag_lookup && !tag_replay)
                       + 4'(compare_valid && !compare_replay);
  assign lookup_room   = !inv_busy && ((queue_count + front_lookups) < 4'(MISSQ_DEPTH));

  // Install a held fill only with the write buffer empty and a way of its set free
  assign fill_allowed = !buffer_valid && !fill_blocked;

  dpc_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (held_valid),
    .fill_allowed  (fill_allowed),
    .replay_ready  (replay_ready),
    .replay_fetch  (replay_fetch),
    .lane_valid    (lane_valid),
    .lane_kind     (lane_kind),
    .response_room (response_room),
    .lookup_room   (lookup_room),
    .take_fill     (take_fill),
    .take_replay   (take_replay),
    .replay_grant  (replay_grant),
    .lane_grant    (lane_grant)
  );

  dpc_bank_request u_request (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .take_fill                 (take_fill),
    .take_replay               (take_replay),
    .lane_grant                (lane_grant),
    .req_kind                  (lane_kind),
    .req_dest                  (lane_dest),
    .req_vmid                  (lane_vmid),
    .req_addr                  (lane_addr),
    .req_last                  (lane_last),
    .req_meta                  (lane_meta),
    .replay_entry              (replay_entry),
    .replay_kind               (replay_kind),
    .replay_dest               (replay_dest),
    .replay_vmid               (replay_vmid),
    .replay_addr               (replay_addr),
    .replay_last               (replay_last),
    .replay_meta               (replay_meta),
    .fill_mshr                 (held_mshr),
    .fill_vmid                 (fill_vmid),
    .fill_line                 (fill_line),
    .fill_way                  (fill_way),
    .fill_inject_tag           (inject_tag),
    .hit                       (hit),
    .hit_way                   (hit_way),
    .collision                 (collision),
    .tag_corrected             (error_single != '0),
    .tag_uncorrectable         (error_double != '0),
    .way_poison                (way_poison),
    .tag_chip_select           (tag_chip_select),
    .tag_write_enable          (tag_write_enable),
    .tag_address               (tag_address),
    .tag_write_data            (tag_write_data),
    .request_valid             (request_valid),
    .request_fill              (request_fill),
    .request_replay            (request_replay),
    .request_mshr              (request_mshr),
    .request_kind              (request_kind),
    .request_set               (request_set),
    .request_way               (request_way),
    .tag_valid                 (tag_valid),
    .tag_fill                  (tag_fill),
    .tag_replay                (tag_replay),
    .tag_mshr                  (tag_mshr),
    .tag_kind                  (tag_kind),
    .tag_set                   (tag_set),
    .tag_half                  (tag_half),
    .tag_codeword              (tag_codeword),
    .compare_valid             (compare_valid),
    .compare_replay            (compare_replay),
    .compare_entry             (compare_entry),
    .compare_kind              (compare_kind),
    .compare_dest              (compare_dest),
    .compare_vmid              (compare_vmid),
    .compare_addr              (compare_addr),
    .compare_last              (compare_last),
    .compare_meta              (compare_meta),
    .compare_first             (compare_first),
    .compare_hit               (compare_hit),
    .compare_way               (compare_way),
    .compare_collision         (compare_collision),
    .compare_tag_corrected     (compare_tag_corrected),
    .compare_tag_uncorrectable (compare_tag_uncorrectable),
    .compare_poison            (compare_poison)
  );

  // Tag macros, one per way
  dpc_sram_tag u_tag_way0 (
    .clk          (clk),
    .chip_select  (tag_chip_select[0]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data0)
  );

  dpc_sram_tag u_tag_way1 (
    .clk          (clk),
    .chip_select  (tag_chip_select[1]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data1)
  );

  // Compare and select the way
  dpc_bank_tag_compare u_tag_compare (
    .lookup       (tag_lookup),
    .codeword     (tag_codeword),
    .stored0      (tag_read_data0),
    .stored1      (tag_read_data1),
    .way_valid    (way_valid),
    .match        (match),
    .error_single (error_single),
    .error_double (error_double)
  );

  dpc_bank_way_select u_way_select (
    .lookup             (tag_lookup),
    .reads              (tag_reads),
    .set                (tag_set),
    .half               (tag_half),
    .match              (match),
    .buffer_valid       (buffer_valid),
    .buffer_row         (buffer_row),
    .hit                (hit),
    .hit_way            (hit_way),
    .collision          (collision),
    .buffer_write       (buffer_write),
    .data_chip_select   (data_chip_select),
    .data_write_enable  (data_write_enable),
    .data_address       (data_address),
    .check_read_enable  (check_read_enable),
    .check_read_address (check_read_address)
  );

  // Data macros, one per half line
  dpc_sram_data u_data_half0 (
    .clk          (clk),
    .chip_select  (data_chip_select[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (buffer_data[HALF_BITS-1:0]),
    .read_data    (half0_data)
  );

  dpc_sram_data u_data_half1 (
    .clk          (clk),
    .chip_select  (data_chip_select[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (buffer_data[LINE_BITS-1:HALF_BITS]),
    .read_data    (half1_data)
  );

  // Check bytes of each line
  dpc_rf_64x64 u_check (
    .clk           (clk),
    .read_enable   (check_read_enable),
    .read_address  (check_read_address),
    .read_data     (check_data),
    .write_enable  (buffer_write),
    .write_address (buffer_row),
    .write_data    (buffer_check)
  );

  // Valid, poison and LRU bits
  dpc_bank_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_set     (tag_set),
    .way_valid      (way_valid),
    .way_poison     (way_poison),
    .error_way      (error_single | error_double),
    .install        (request_fill),
    .install_set    (request_set),
    .install_way    (request_way),
    .install_poison (held_err),
    .touch          (compare_valid && compare_hit),
    .touch_set      (compare_addr[12:8]),
    .touch_way      (compare_way),
    .fill_set       (fill_line[12:8]),
    .fill_held      (fill_held),
    .fill_way       (fill_way),
    .fill_blocked   (fill_blocked),
    .clear_all      (clear_all)
  );

  // Fills between acceptance and the end of the compare stage keep their MSHR
  always_comb begin
    fill_in_flight = '0;
    if (request_fill) begin
      fill_in_flight[request_mshr] = 1'b1;
    end
    if (tag_fill) begin
      fill_in_flight[tag_mshr] = 1'b1;
    end
  end

  dpc_bank_miss u_miss (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (compare_valid),
    .lookup_hit       (compare_hit),
    .lookup_collision (compare_collision),
    .lookup_replay    (compare_replay),
    .lookup_entry     (compare_entry),
    .lookup_kind      (compare_kind),
    .lookup_dest      (compare_dest),
    .lookup_vmid      (compare_vmid),
    .lookup_addr      (compare_addr),
    .lookup_last      (compare_last),
    .lookup_meta      (compare_meta),
    .replay_grant     (replay_grant),
    .replay_ready     (replay_ready),
    .replay_fetch     (replay_fetch),
    .replay_entry     (replay_entry),
    .replay_kind      (replay_kind),
    .replay_dest      (replay_dest),
    .replay_vmid      (replay_vmid),
    .replay_addr      (replay_addr),
    .replay_last      (replay_last),
    .replay_meta      (replay_meta),
    .queue_count      (queue_count),
    .take_fill        (take_fill),
    .fill_mshr        (held_mshr),
    .fill_way         (fill_way),
    .fill_in_flight   (fill_in_flight),
    .fill_vmid        (fill_vmid),
    .fill_line        (fill_line),
    .fill_held        (fill_held),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_vmid    (fill_req_vmid),
    .fill_req_mshr    (fill_req_mshr),
    .idle             (miss_idle)
  );

  // Fill skid, staging and write buffer
  dpc_bank_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_mshr    (fill_mshr),
    .fill_data    (fill_data),
    .fill_err     (fill_err),
    .held_valid   (held_valid),
    .held_mshr    (held_mshr),
    .held_err     (held_err),
    .take_fill    (take_fill),
    .inject_arm   (inject_arm),
    .inject_used  (inject_used),
    .inject_tag   (inject_tag),
    .install_row  ({fill_line[12:8], fill_way}),
    .stage_move   (tag_fill),
    .buffer_write (buffer_write),
    .buffer_valid (buffer_valid),
    .buffer_row   (buffer_row),
    .buffer_data  (buffer_data),
    .buffer_check (buffer_check)
  );

  // Data and check register
  dpc_bank_data_read u_data_read (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .compare_valid             (compare_valid),
    .compare_read              (compare_read),
    .compare_tag_corrected     (compare_tag_corrected),
    .compare_tag_uncorrectable (compare_tag_uncorrectable),
    .compare_poison            (compare_poison),
    .compare_way               (compare_way),
    .compare_kind              (compare_kind),
    .compare_dest              (compare_dest),
    .compare_addr              (compare_addr),
    .compare_last              (compare_last),
    .compare_meta              (compare_meta),
    .half0_data                (half0_data),
    .half1_data                (half1_data),
    .check_data                (check_data),
    .data_read                 (data_read),
    .data_tag_corrected        (data_tag_corrected),
    .data_tag_uncorrectable    (data_tag_uncorrectable),
    .data_poison               (data_poison),
    .data_kind                 (data_kind),
    .data_dest                 (data_dest),
    .data_line                 (data_line),
    .data_offset               (data_offset),
    .data_last                 (data_last),
    .data_meta                 (data_meta),
    .data_half                 (data_half),
    .data_check                (data_check)
  );

  // Correct, align and queue
  dpc_bank_correct u_correct (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .data_read              (data_read),
    .data_tag_corrected     (data_tag_corrected),
    .data_tag_uncorrectable (data_tag_uncorrectable),
    .data_poison            (data_poison),
    .data_kind              (data_kind),
    .data_dest              (data_dest),
    .data_line              (data_line),
    .data_offset            (data_offset),
    .data_last              (data_last),
    .data_meta              (data_meta),
    .data_half              (data_half),
    .data_check             (data_check),
    .correct_read           (correct_read),
    .correct_corrected      (event_corrected),
    .correct_uncorrectable  (event_uncorrectable),
    .correct_poison         (event_poison),
    .correct_err            (correct_err),
    .correct_kind           (correct_kind),
    .correct_dest           (correct_dest),
    .correct_line           (event_addr),
    .correct_offset         (correct_offset),
    .correct_last           (correct_last),
    .correct_meta           (correct_meta),
    .correct_half           (correct_half)
  );

  dpc_bank_aligner u_aligner (
    .half   (correct_half),
    .offset (correct_offset),
    .last   (correct_last),
    .data   (aligned_data),
    .mask   (aligned_mask)
  );

  dpc_bank_response_queue #(.DEPTH(RESPONSE_DEPTH)) u_response_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (correct_read),
    .write_kind  (correct_kind),
    .write_dest  (correct_dest),
    .write_data  (aligned_data),
    .write_mask  (aligned_mask),
    .write_meta  (correct_meta),
    .write_err   (correct_err),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_kind   (resp_kind),
    .resp_dest   (resp_dest),
    .resp_data   (resp_data),
    .resp_mask   (resp_mask),
    .resp_meta   (resp_meta),
    .resp_err    (resp_err),
    .count       (response_count)
  );

  // Fetches complete on a hit
  assign done_valid = compare_valid && compare_fetch && compare_hit;
  assign done_slot  = compare_meta[SLOT_W-1:0];

  // Count each lookup at its first tag read, and each fill
  assign event_hit  = compare_valid && compare_first && compare_hit;
  assign event_miss = compare_valid && compare_first && !compare_hit;
  assign event_fill = request_fill;

  // Invalidate-all once every lookup, MSHR and buffered fill is done
  assign drained = !request_valid && !tag_valid && !compare_valid && miss_idle && !buffer_valid;

  dpc_bank_invalidate u_invalidate (
    .clk       (clk),
    .rst_n     (rst_n),
    .inv_start (inv_start),
    .drained   (drained),
    .inv_busy  (inv_busy),
    .clear_all (clear_all)
  );

endmodule
