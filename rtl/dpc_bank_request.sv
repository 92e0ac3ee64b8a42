// Request, tag and compare stage registers
module dpc_bank_request
  import dpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Arbitration
  input  logic                    take_fill,
  input  logic                    take_replay,
  input  logic [LANES-1:0]        lane_grant,

  // Lane payloads
  input  logic [LANES*2-1:0]      req_kind,
  input  logic [LANES*2-1:0]      req_dest,
  input  logic [LANES*VMID_W-1:0] req_vmid,
  input  logic [LANES*46-1:0]     req_addr,
  input  logic [LANES*3-1:0]      req_last,
  input  logic [LANES*META_W-1:0] req_meta,

  // Replay payload and its miss queue entry
  input  logic [2:0]              replay_entry,
  input  logic [1:0]              replay_kind,
  input  logic [1:0]              replay_dest,
  input  logic [VMID_W-1:0]       replay_vmid,
  input  logic [47:2]             replay_addr,
  input  logic [2:0]              replay_last,
  input  logic [META_W-1:0]       replay_meta,

  // Fill payload
  input  logic [MSHR_W-1:0]       fill_mshr,
  input  logic [VMID_W-1:0]       fill_vmid,
  input  logic [47:6]             fill_line,
  input  logic                    fill_way,
  input  logic                    fill_inject_tag,

  // Compare results
  input  logic                    hit,
  input  logic                    hit_way,
  input  logic                    collision,
  input  logic                    tag_corrected,
  input  logic                    tag_uncorrectable,
  input  logic [WAYS-1:0]         way_poison,

  // Tag macros
  output logic [WAYS-1:0]         tag_chip_select,
  output logic                    tag_write_enable,
  output logic [4:0]              tag_address,
  output logic [TAG_CODE_W-1:0]   tag_write_data,

  // Request stage
  output logic                    request_valid,
  output logic                    request_fill,
  output logic                    request_replay,
  output logic [MSHR_W-1:0]       request_mshr,
  output logic [1:0]              request_kind,
  output logic [4:0]              request_set,
  output logic                    request_way,

  // Tag stage
  output logic                    tag_valid,
  output logic                    tag_fill,
  output logic                    tag_replay,
  output logic [MSHR_W-1:0]       tag_mshr,
  output logic [1:0]              tag_kind,
  output logic [4:0]              tag_set,
  output logic                    tag_half,
  output logic [TAG_CODE_W-1:0]   tag_codeword,

  // Compare stage
  output logic                    compare_valid,
  output logic                    compare_replay,
  output logic [2:0]              compare_entry,
  output logic [1:0]              compare_kind,
  output logic [1:0]              compare_dest,
  output logic [VMID_W-1:0]       compare_vmid,
  output logic [47:2]             compare_addr,
  output logic [2:0]              compare_last,
  output logic [META_W-1:0]       compare_meta,
  output logic                    compare_first,
  output logic                    compare_hit,
  output logic                    compare_way,
  output logic                    compare_collision,
  output logic                    compare_tag_corrected,
  output logic                    compare_tag_uncorrectable,
  output logic [WAYS-1:0]         compare_poison
);

  logic [1:0]            next_kind;
  logic [1:0]            next_dest;
  logic [VMID_W-1:0]     next_vmid;
  logic [47:2]           next_addr;
  logic [2:0]            next_last;
  logic [META_W-1:0]     next_meta;
  logic                  take_any;

  logic [1:0]            request_dest;
  logic [VMID_W-1:0]     request_vmid;
  logic [2:0]            request_last;
  logic [META_W-1:0]     request_meta;
  logic                  request_first;
  logic [2:0]            request_entry;
  logic [TAG_CODE_W-1:0] request_codeword;
  logic [6:0]            request_check;
  logic [47:2]           request_addr;
  logic [47:2]           tag_addr;

  logic [1:0]            tag_dest;
  logic [VMID_W-1:0]     tag_vmid;
  logic [2:0]            tag_last;
  logic [META_W-1:0]     tag_meta;
  logic                  tag_first;
  logic [2:0]            tag_entry;

  // Stage enables, kept apart so that a stage can be held
  logic                  request_enable;
  logic                  tag_enable;
  logic                  compare_enable;
  logic                  request_clock;
  logic                  tag_clock;
  logic                  compare_clock;

  // Select the granted payload
  assign take_any = take_fill || take_replay || (lane_grant != '0);

  always_comb begin
    next_kind = KIND_LOAD;
    next_dest = DEST_PRELOAD0;
    next_vmid = '0;
    next_addr = '0;
    next_last = '0;
    next_meta = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_grant[lane]) begin
        next_kind = req_kind[2*lane +: 2];
        next_dest = req_dest[2*lane +: 2];
        next_vmid = req_vmid[VMID_W*lane +: VMID_W];
        next_addr = req_addr[46*lane +: 46];
        next_last = req_last[3*lane +: 3];
        next_meta = req_meta[META_W*lane +: META_W];
      end
    end
    if (take_replay) begin
      next_kind = replay_kind;
      next_dest = replay_dest;
      next_vmid = replay_vmid;
      next_addr = replay_addr;
      next_last = replay_last;
      next_meta = replay_meta;
    end
    if (take_fill) begin
      next_vmid = fill_vmid;
      next_addr = {fill_line, 4'b0};
    end
  end

  // Request register
  assign request_enable = take_any;

  dpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_fill   <= 1'b0;
      request_replay <= 1'b0;
    end else begin
      request_valid  <= take_any;
      request_fill   <= take_fill;
      request_replay <= take_replay;
    end
  end

  always_ff @(posedge request_clock) begin
    request_kind  <= next_kind;
    request_dest  <= next_dest;
    request_vmid  <= next_vmid;
    request_addr  <= next_addr;
    request_last  <= next_last;
    request_meta  <= next_meta;
    request_first <= (lane_grant != '0);
    request_entry <= replay_entry;
    request_mshr  <= fill_mshr;
    request_way   <= fill_way;
  end

  // Encode the lookup tag, or the fill tag to be written
  dpc_secded_tag_encode u_tag_encode (
    .data  ({request_vmid, request_addr[47:13]}),
    .check (request_check)
  );

  assign request_codeword = {request_check, request_vmid, request_addr[47:13]};

  // Drive the tag macros from the request register
  assign tag_chip_select[0] = request_valid && !(request_fill && request_way);
  assign tag_chip_select[1] = request_valid && !(request_fill && !request_way);
  assign tag_write_enable   = request_fill;
  assign request_set        = request_addr[12:8];
  assign tag_address        = request_set;
  assign tag_write_data     = request_codeword ^ {{(TAG_CODE_W-1){1'b0}}, fill_inject_tag};

  // Tag register
  assign tag_enable = request_valid;

  dpc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= 1'b0;
      tag_fill   <= 1'b0;
      tag_replay <= 1'b0;
    end else begin
      tag_valid  <= request_valid;
      tag_fill   <= request_fill;
      tag_replay <= request_replay;
    end
  end

  always_ff @(posedge tag_clock) begin
    tag_kind     <= request_kind;
    tag_dest     <= request_dest;
    tag_vmid     <= request_vmid;
    tag_addr     <= request_addr;
    tag_last     <= request_last;
    tag_meta     <= request_meta;
    tag_first    <= request_first;
    tag_entry    <= request_entry;
    tag_mshr     <= request_mshr;
    tag_codeword <= request_codeword;
  end

  assign tag_set  = tag_addr[12:8];
  assign tag_half = tag_addr[5];

  // Compare register, lookups only
  assign compare_enable = tag_valid && !tag_fill;

  dpc_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_replay <= 1'b0;
    end else begin
      compare_valid  <= tag_valid && !tag_fill;
      compare_replay <= tag_replay;
    end
  end

  always_ff @(posedge compare_clock) begin
    compare_kind              <= tag_kind;
    compare_dest              <= tag_dest;
    compare_vmid              <= tag_vmid;
    compare_addr              <= tag_addr;
    compare_last              <= tag_last;
    compare_meta              <= tag_meta;
    compare_first             <= tag_first;
    compare_hit               <= hit;
    compare_way               <= hit_way;
    compare_collision         <= collision;
    compare_tag_corrected     <= tag_corrected;
    compare_tag_uncorrectable <= tag_uncorrectable;
    compare_poison            <= way_poison;
    compare_entry             <= tag_entry;
  end

endmodule
