// Testbench memory image and helpers
package dpc_tb_pkg;

  // Address regions (byte address bits [47:40])
  localparam logic [47:0] HOT_BASE     = 48'h0001_0000_0000;
  localparam logic [47:0] WIDE_BASE    = 48'h0002_0000_0000;
  localparam logic [47:0] SET_BASE     = 48'h0003_0000_0000;
  localparam logic [47:0] FRESH_BASE   = 48'h0004_0000_0000;
  localparam logic [47:0] SPREAD_BASE  = 48'h0005_0000_0000;
  localparam logic [47:0] DIRECT_BASE  = 48'h0006_0000_0000;
  localparam logic [47:0] POISON_BASE  = 48'h0E00_0000_0000;
  localparam logic [47:0] TABLE_BASE   = 48'h7000_0000_0000;

  // Descriptor pools
  localparam int POOL_HOT    = 0;
  localparam int POOL_WIDE   = 1;
  localparam int POOL_POISON = 2;
  localparam int POOL_SET    = 3;
  localparam int POOL_MIXED  = 4;
  localparam int POOL_CROSS  = 5;
  localparam int POOLS       = 6;

  // Directed pool, outside the random choices: one line per entry, each in its own bank and set
  localparam int POOL_SPREAD = 6;

  // Directed pool of the walker cases: each entry lies inside one line that the table address names
  localparam int POOL_DIRECT = 7;

  localparam int HOT_LINES  = 16;
  localparam int WIDE_LINES = 4096;
  localparam int SET_LINES  = 6;

  // Expected preload transfer
  typedef struct packed {
    logic        launch;
    logic [3:0]  vmid;
    logic [47:2] first;
    logic [3:0]  lanes;
    logic        err;
    logic [7:0]  wave;
    logic [6:0]  sgpr;
    int unsigned min_generation;
    longint      accepted;
  } expect_t;

  // Wave between launch and grant
  typedef struct packed {
    logic [3:0]  vmid;
    logic [47:6] table_line;
    logic [4:0]  count;
    int unsigned remaining;
    int unsigned entries;
    logic        err;
    longint      accepted;
  } wave_t;

  // Errors seen by every part of the bench
  int unsigned error_total;
  int unsigned error_limit;

  // Report one mismatch
  function automatic void fail(input string message);
    error_total++;
`ifdef VERILATOR
    // Print the verdict first because this simulator stops at the first $error.
    $display("BENCH FAIL");
`endif
    $error("%s", message);
  endfunction

  // Random streams, one for each part of the bench. They live here rather than in the parts so that no
  // simulator can take a generator's state for a temporary of one process.
  localparam int STREAMS = 32;
  longint unsigned streams [STREAMS];

  // Seed a stream from the run seed
  function automatic void seed_stream(input int stream, input int unsigned seed);
    longint unsigned state;
    state = {seed, 32'(stream)} ^ 64'h2545_f491_4f6c_dd1d;
    if (state == 0) state = 64'h1234_5678;
    streams[stream] = state;
    repeat (4) void'(next_random(stream));
  endfunction

  // Step a stream's xorshift generator
  function automatic int unsigned next_random(input int stream);
    longint unsigned state;
    state = streams[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    streams[stream] = state;
    return state[63:32] ^ state[31:0];
  endfunction

  // Draw below a bound
  function automatic int unsigned draw(input int stream, input int unsigned bound);
    int unsigned value;
    value = next_random(stream);
    return (bound == 0) ? 0 : value % bound;
  endfunction

  // Draw a percentage chance
  function automatic bit chance(input int stream, input int unsigned percent);
    return draw(stream, 100) < percent;
  endfunction

  // Mix 64 bits into 32
  function automatic logic [31:0] mix(input logic [63:0] value);
    logic [63:0] hash;
    hash = value * 64'h9e37_79b9_7f4a_7c15;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hbf58_4769_1ce4_e5b9;
    hash = hash ^ (hash >> 32);
    return hash[31:0];
  endfunction

  // Tell poisoned lines, which the L2 returns with its error bit
  function automatic bit poisoned(input logic [47:6] line);
    return line[43:40] == 4'hE || (line[43:40] == 4'hD && line[6]);
  endfunction

  // Tell bind-table lines, whose contents never change
  function automatic bit table_line(input logic [47:6] line);
    return line[47:44] == 4'h7;
  endfunction

  // Place line `index` of the wide pool. Bits [39:18] are scrambled so that tags use every bit; bits [17:6] keep
  // the index, so the 4096 lines stay apart.
  function automatic logic [47:6] wide_line(input int unsigned index);
    logic [31:0] scramble;
    logic [47:0] address;
    scramble = mix({32'h77a1_0c3d, 32'(index)});
    address = WIDE_BASE | {8'h00, scramble[21:0], 12'(index), 6'b0};
    return address[47:6];
  endfunction

  // Pick a line of a pool
  function automatic logic [47:6] pool_line(input int pool, input logic [31:0] hash);
    logic [47:0] address;
    case (pool)
      POOL_HOT:    address = HOT_BASE + 48'(hash % HOT_LINES) * 64;
      POOL_WIDE:   address = {wide_line(hash % WIDE_LINES), 6'b0};
      POOL_POISON: address = POISON_BASE + 48'(hash % 16) * 64;
      POOL_SET:    address = SET_BASE + 48'(hash[15:8] % SET_LINES) * 8192 + 48'(hash[1:0]) * 64;
      POOL_CROSS:  address = {wide_line(hash % WIDE_LINES), 6'b0};
      default: begin
        case (hash[19:16] % 8)
          0, 1, 2: address = HOT_BASE + 48'(hash % HOT_LINES) * 64;
          3, 4:    address = {wide_line(hash % WIDE_LINES), 6'b0};
          5:       address = POISON_BASE + 48'(hash % 16) * 64;
          default: address = SET_BASE + 48'(hash[15:8] % SET_LINES) * 8192 + 48'(hash[1:0]) * 64;
        endcase
      end
    endcase
    return address[47:6];
  endfunction

  // Build entry `index` of a spread table. Table address bits [11:7] give the set and bits [19:16] the banks of the
  // wave's lines, one entry per bank in increasing order, and bits [23:20] a round that moves every line. The
  // entry stays inside its line, so each entry needs exactly one fetch.
  function automatic logic [63:0] spread_entry(input logic [47:6] table_address, input int index,
                                               input logic [31:0] hash);
    logic [47:0] address;
    logic [3:0]  banks;
    int          bank;
    int          seen;
    int          offset;
    int          count;
    int          room;
    banks = table_address[19:16];
    bank = index % 4;
    seen = 0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (banks[candidate]) begin
        if (seen == index) bank = candidate;
        seen++;
      end
    end
    address = SPREAD_BASE | (48'(table_address[23:20]) << 20) | (48'(table_address[11:7]) << 8) | (48'(bank) << 6);
    offset = hash[6:3];
    room = (16 - offset < 8) ? 16 - offset : 8;
    count = 1 + hash[2:0] % room;
    return {hash[31:24], 7'(8 * index + hash[10:8] % (9 - count)), 3'(count - 1), address[47:6], 4'(offset)};
  endfunction

  // Build entry `index` of a directed table. Table address bits [33:13] give the line of entry 0, counted from
  // DIRECT_BASE, and entry i lies inside the i-th line after it. Bits [12:6] only place the table in the cache.
  function automatic logic [63:0] direct_entry(input logic [47:6] table_address, input int index,
                                               input logic [31:0] hash);
    logic [47:0] address;
    int          offset;
    int          count;
    int          room;
    address = DIRECT_BASE + ((48'(table_address[33:13]) + 48'(index)) << 6);
    offset = hash[6:3];
    room = (16 - offset < 8) ? 16 - offset : 8;
    count = 1 + hash[2:0] % room;
    return {hash[31:24], 7'(8 * index + hash[10:8] % (9 - count)), 3'(count - 1), address[47:6], 4'(offset)};
  endfunction

  // Build bind-table entry `index` (0 to 15) of a table. Tables with address bit 35 set start their SGPRs at 64 and
  // let entry 7 run past SGPR 127, so they are launched with at most 8 entries to keep every SGPR of a wave apart.
  // Entries of the crossing pool start at the last dword of a line and take at least two dwords.
  function automatic logic [63:0] table_entry(input logic [3:0] vmid, input logic [47:6] table_address,
                                              input int index);
    logic [31:0] hash;
    logic [31:0] spread;
    logic [47:6] line;
    logic [47:2] descriptor;
    int          count;
    int          offset;
    int          pool;
    int          base;
    hash = mix({table_address, 4'(index), vmid, 14'h2d1});
    spread = mix({hash, 32'h51ed_270b});
    pool = table_address[39:36];
    if (pool == POOL_SPREAD) return spread_entry(table_address, index, hash);
    if (pool == POOL_DIRECT) return direct_entry(table_address, index, hash);
    count = (pool == POOL_CROSS) ? 2 + hash[2:0] % 7 : 1 + hash[2:0];
    offset = hash[6:3] % (9 - count);
    base = 8 * index;
    if (table_address[35]) begin
      base += 64;
      if (index == 7) offset = hash[6:4];
    end
    line = pool_line(pool, spread);
    descriptor = {line, (pool == POOL_CROSS) ? 4'hf : spread[27:24]};
    return {hash[31:24], 7'(base + offset), 3'(count - 1), descriptor};
  endfunction

  // Read one dword of the memory image
  function automatic logic [31:0] memory_dword(input logic [3:0] vmid, input logic [47:6] line, input int dword,
                                               input int unsigned generation);
    logic [63:0] entry;
    int          index;
    if (table_line(line)) begin
      index = {line[6], 3'(dword / 2)};
      entry = table_entry(vmid, {line[47:7], 1'b0}, index);
      return (dword % 2 == 0) ? entry[31:0] : entry[63:32];
    end
    return mix({line, 4'(dword), vmid, 14'(generation)});
  endfunction

  // Read a whole line of the memory image
  function automatic logic [511:0] memory_line(input logic [3:0] vmid, input logic [47:6] line,
                                               input int unsigned generation);
    logic [511:0] data;
    for (int dword = 0; dword < 16; dword++) begin
      data[32 * dword +: 32] = memory_dword(vmid, line, dword, generation);
    end
    return data;
  endfunction

  // Count the dwords of a mask
  function automatic int mask_dwords(input logic [7:0] mask);
    int total;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += int'(mask[lane]);
    end
    return total;
  endfunction

endpackage
