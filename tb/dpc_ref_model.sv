// Reference model and scoreboard
module dpc_ref_model
  import dpc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  // Scalar loads
  input  logic         sload0_valid,
  input  logic         sload0_ready,
  input  logic [47:5]  sload0_addr,
  input  logic [3:0]   sload0_vmid,
  input  logic [7:0]   sload0_wave,
  input  logic [6:0]   sload0_sgpr,
  input  logic         sload1_valid,
  input  logic         sload1_ready,
  input  logic [47:5]  sload1_addr,
  input  logic [3:0]   sload1_vmid,
  input  logic [7:0]   sload1_wave,
  input  logic [6:0]   sload1_sgpr,

  // Launches
  input  logic         launch_req_valid,
  input  logic         launch_req_ready,
  input  logic [7:0]   launch_req_wave,
  input  logic [3:0]   launch_req_vmid,
  input  logic [47:6]  launch_req_table,
  input  logic [4:0]   launch_req_count,
  input  logic         launch_grant_valid,
  input  logic         launch_grant_ready,
  input  logic [7:0]   launch_grant_wave,
  input  logic         launch_grant_err,

  // Preload ports
  input  logic         preload0_valid,
  input  logic         preload0_ready,
  input  logic [255:0] preload0_data,
  input  logic [7:0]   preload0_mask,
  input  logic [7:0]   preload0_wave,
  input  logic [6:0]   preload0_sgpr,
  input  logic         preload0_err,
  input  logic         preload1_valid,
  input  logic         preload1_ready,
  input  logic [255:0] preload1_data,
  input  logic [7:0]   preload1_mask,
  input  logic [7:0]   preload1_wave,
  input  logic [6:0]   preload1_sgpr,
  input  logic         preload1_err
);

  localparam int WAVE_SLOTS  = 32;

  // Memory generation, set by the test
  int unsigned generation;
  int unsigned stable_generation;

  // Outstanding transfers
  expect_t expected [int unsigned];
  wave_t   waves [int unsigned];
  bit      bad_half [logic [51:5]];

  // Statistics
  longint cycle;
  longint loads_accepted;
  longint loads_answered;
  longint loads_err;
  longint launches_accepted;
  longint launch_preloads;
  longint launch_preloads_err;
  longint table_halves;
  longint grants;
  longint lost_in_reset;
  longint dwords_delivered [2];
  longint last_progress;
  bit      grant_was_valid;
  longint  last_load_accept [2];
  longint  last_preload_valid_start [2];
  bit      preload_was_valid [2];

  // Start empty
  initial begin
    generation = 0;
    stable_generation = 0;
    cycle = 0;
    loads_accepted = 0;
    loads_answered = 0;
    loads_err = 0;
    launches_accepted = 0;
    launch_preloads = 0;
    launch_preloads_err = 0;
    table_halves = 0;
    grants = 0;
    lost_in_reset = 0;
    dwords_delivered[0] = 0;
    dwords_delivered[1] = 0;
    last_progress = 0;
    grant_was_valid = 0;
    last_load_accept[0] = 0;
    last_load_accept[1] = 0;
    last_preload_valid_start[0] = 0;
    last_preload_valid_start[1] = 0;
    preload_was_valid[0] = 0;
    preload_was_valid[1] = 0;
  end

  // Count transfers still owed by the block
  function automatic int outstanding();
    return expected.num() + waves.num();
  endfunction

  // Mark a half whose granule 0 holds a double error
  function automatic void mark_bad_half(input logic [3:0] vmid, input logic [47:5] half);
    bad_half[{vmid, half}] = 1'b1;
  endfunction

  // Forget the marked halves
  function automatic void clear_bad_halves();
    bad_half.delete();
  endfunction

  // Tell whether a read of a half returns err
  function automatic bit half_err(input logic [3:0] vmid, input logic [47:5] half);
    return poisoned(half[47:6]) || bad_half.exists({vmid, half});
  endfunction

  // Form the key of a preload transfer
  function automatic int unsigned transfer_key(input int port, input logic [7:0] wave, input logic [6:0] sgpr);
    return {15'd0, 1'(port), wave, sgpr};
  endfunction

  // Record an expected transfer
  function automatic void add_expect(input int port, input expect_t item);
    int unsigned key;
    key = transfer_key(port, item.wave, item.sgpr);
    if (expected.exists(key)) begin
      fail($sformatf("bench: preload%0d wave %02h sgpr %0d is already awaited", port, item.wave, item.sgpr));
      return;
    end
    expected[key] = item;
  endfunction

  // Record an accepted scalar load
  function automatic void accept_load(input int port, input logic [47:5] address, input logic [3:0] vmid,
                                      input logic [7:0] wave, input logic [6:0] sgpr);
    expect_t item;
    item.launch = 1'b0;
    item.vmid = vmid;
    item.first = {address, 3'b000};
    item.lanes = 4'd8;
    item.err = half_err(vmid, address);
    item.wave = wave;
    item.sgpr = sgpr;
    item.min_generation = stable_generation;
    item.accepted = cycle;
    add_expect(port, item);
    loads_accepted++;
    last_load_accept[port] = cycle;
  endfunction

  // Read entry `index` of a bind table from the memory image
  function automatic logic [63:0] read_entry(input logic [3:0] vmid, input logic [47:6] table_address, input int index);
    logic [47:0] byte_address;
    int          dword;
    byte_address = {table_address, 6'b0} + 48'(8 * index);
    dword = byte_address[5:2];
    return {memory_dword(vmid, byte_address[47:6], dword + 1, 0), memory_dword(vmid, byte_address[47:6], dword, 0)};
  endfunction

  // Record an accepted launch and all its preloads
  function automatic void accept_launch(input logic [7:0] wave, input logic [3:0] vmid, input logic [47:6] table_address,
                                        input logic [4:0] count);
    wave_t       record;
    expect_t     item;
    int          entries;
    int          halves;
    logic [47:0] byte_address;
    logic [63:0] entry;
    logic [47:2] first;
    logic [47:2] last;
    logic [47:2] start;
    logic [47:2] stop;
    logic [47:5] half;
    logic [6:0]  sgpr;
    int          port;

    entries = (count > 16) ? 16 : int'(count);
    if (waves.exists(wave)) begin
      fail($sformatf("bench: wave %02h launched twice", wave));
      return;
    end
    if (waves.num() >= WAVE_SLOTS) begin
      fail($sformatf("launch of wave %02h accepted with %0d waves in flight", wave, waves.num()));
    end

    record.vmid = vmid;
    record.table_line = table_address;
    record.count = count;
    record.remaining = 0;
    record.entries = entries;
    record.err = 1'b0;
    record.accepted = cycle;
    port = wave[0];

    // Walk the table by halves as the block reads it
    halves = (entries + 3) / 4;
    table_halves += halves;
    for (int table_half = 0; table_half < halves; table_half++) begin
      byte_address = {table_address, 6'b0} + 48'(32 * table_half);
      if (half_err(vmid, byte_address[47:5])) begin
        record.err = 1'b1;
        continue;
      end
      for (int index = 4 * table_half; index < entries && index < 4 * table_half + 4; index++) begin
        entry = read_entry(vmid, table_address, index);
        first = entry[45:0];
        last = first + 46'(entry[48:46]);
        half = first[47:5];
        while (1) begin
          start = ({half, 3'b000} > first) ? {half, 3'b000} : first;
          stop = ({half, 3'b111} < last) ? {half, 3'b111} : last;
          sgpr = entry[55:49] + 7'(start - first);
          item.launch = 1'b1;
          item.vmid = vmid;
          item.first = start;
          item.lanes = 4'(stop - start + 1);
          item.err = half_err(vmid, half);
          item.wave = wave;
          item.sgpr = sgpr;
          item.min_generation = stable_generation;
          item.accepted = cycle;
          add_expect(port, item);
          record.remaining++;
          record.err |= item.err;
          if ({half, 3'b111} >= last) break;
          half++;
        end
      end
    end
    waves[wave] = record;
    launches_accepted++;
  endfunction

  // Check one preload transfer
  function automatic void take_preload(input int port, input logic [255:0] data, input logic [7:0] mask,
                                       input logic [7:0] wave, input logic [6:0] sgpr, input logic err);
    int unsigned key;
    expect_t     item;
    logic [7:0]  want_mask;
    logic [47:2] address;
    bit          matched;
    int unsigned generation_seen;
    int          wrong_lane;

    key = transfer_key(port, wave, sgpr);
    dwords_delivered[port] += mask_dwords(mask);
    if (!expected.exists(key)) begin
      fail($sformatf("preload%0d: unexpected transfer wave %02h sgpr %0d mask %02h err %0d", port, wave, sgpr, mask, err));
      return;
    end
    item = expected[key];
    expected.delete(key);
    want_mask = 8'((9'd1 << item.lanes) - 9'd1);
    if (mask !== want_mask) begin
      fail($sformatf("preload%0d wave %02h sgpr %0d: mask %02h, expected %02h", port, wave, sgpr, mask, want_mask));
    end
    if (err !== item.err) begin
      fail($sformatf("preload%0d wave %02h sgpr %0d (vmid %0d dword address %h): err %b, expected %b",
                     port, wave, sgpr, item.vmid, item.first, err, item.err));
    end
    if (!item.err && err === 1'b0) begin
      matched = 0;
      generation_seen = 0;
      wrong_lane = 0;
      for (int unsigned candidate = item.min_generation; candidate <= generation && !matched; candidate++) begin
        matched = 1;
        for (int lane = 0; lane < int'(item.lanes); lane++) begin
          address = item.first + 46'(lane);
          if (data[32 * lane +: 32] !== memory_dword(item.vmid, address[47:6], address[5:2], candidate)) begin
            matched = 0;
            wrong_lane = lane;
            break;
          end
        end
        generation_seen = candidate;
      end
      if (!matched) begin
        address = item.first + 46'(wrong_lane);
        fail($sformatf("preload%0d wave %02h sgpr %0d (vmid %0d dword address %h): lane %0d is %h, expected %h (generation %0d to %0d)",
                       port, wave, sgpr, item.vmid, item.first, wrong_lane, data[32 * wrong_lane +: 32],
                       memory_dword(item.vmid, address[47:6], address[5:2], generation), item.min_generation, generation));
      end
    end
    if (item.launch) begin
      launch_preloads++;
      if (err) launch_preloads_err++;
      if (!waves.exists(item.wave)) begin
        fail($sformatf("preload%0d: launch preload of wave %02h, which has no launch in flight", port, wave));
      end else begin
        waves[item.wave].remaining--;
      end
    end else begin
      loads_answered++;
      if (err) loads_err++;
    end
  endfunction

  // Check a grant
  function automatic void take_grant(input logic [7:0] wave, input logic err);
    wave_t record;
    if (!waves.exists(wave)) begin
      fail($sformatf("grant of wave %02h, which has no launch in flight", wave));
      return;
    end
    record = waves[wave];
    if (record.remaining != 0) begin
      fail($sformatf("grant of wave %02h with %0d of its preloads not delivered", wave, record.remaining));
    end
    if (err !== record.err) begin
      fail($sformatf("grant of wave %02h (table %h, count %0d): err %b, expected %b", wave,
                     {record.table_line, 6'b0}, record.count, err, record.err));
    end
    waves.delete(wave);
    grants++;
  endfunction

  // Drop everything owed when the core domain is reset
  function automatic void drop_all();
    lost_in_reset += expected.num() + waves.num();
    expected.delete();
    waves.delete();
    grant_was_valid = 0;
  endfunction

  // Watch the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      drop_all();
    end else begin
      // Check grants ahead of this cycle's preloads, so that a grant offered in the cycle of its last preload fails
      if (launch_grant_valid && !grant_was_valid) begin
        if (waves.exists(launch_grant_wave) && waves[launch_grant_wave].remaining != 0) begin
          fail($sformatf("grant of wave %02h offered with %0d of its preloads not delivered",
                         launch_grant_wave, waves[launch_grant_wave].remaining));
        end
      end
      if (launch_grant_valid && launch_grant_ready) begin
        take_grant(launch_grant_wave, launch_grant_err);
        last_progress = cycle;
      end
      grant_was_valid = launch_grant_valid && !launch_grant_ready;

      if (preload0_valid && preload0_ready) begin
        take_preload(0, preload0_data, preload0_mask, preload0_wave, preload0_sgpr, preload0_err);
        last_progress = cycle;
      end
      if (preload1_valid && preload1_ready) begin
        take_preload(1, preload1_data, preload1_mask, preload1_wave, preload1_sgpr, preload1_err);
        last_progress = cycle;
      end

      // Note when each preload valid rises
      if (preload0_valid && !preload_was_valid[0]) last_preload_valid_start[0] = cycle;
      if (preload1_valid && !preload_was_valid[1]) last_preload_valid_start[1] = cycle;
      preload_was_valid[0] = preload0_valid && !preload0_ready;
      preload_was_valid[1] = preload1_valid && !preload1_ready;

      // Record new requests
      if (sload0_valid && sload0_ready) begin
        accept_load(0, sload0_addr, sload0_vmid, sload0_wave, sload0_sgpr);
      end
      if (sload1_valid && sload1_ready) begin
        accept_load(1, sload1_addr, sload1_vmid, sload1_wave, sload1_sgpr);
      end
      if (launch_req_valid && launch_req_ready) begin
        accept_launch(launch_req_wave, launch_req_vmid, launch_req_table, launch_req_count);
      end
    end
  end

endmodule
