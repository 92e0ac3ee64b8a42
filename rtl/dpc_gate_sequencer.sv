// Launch preload sequencer
module dpc_gate_sequencer
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Released waves in release order
  input  logic               release_empty,
  input  logic [SLOT_W-1:0]  release_slot,
  output logic               release_pop,

  // Wave record
  output logic               record_read_request,
  input  logic               record_read_grant,
  input  logic [WAVE_W-1:0]  record_tag,
  input  logic [VMID_W-1:0]  record_vmid,
  input  logic [6:0]         record_head,
  input  logic [5:0]         record_count,
  input  logic               record_err,

  // Preload map
  output logic               map_read_enable,
  output logic [6:0]         map_read_index,
  input  logic [47:2]        map_descriptor,
  input  logic [2:0]         map_last,
  input  logic [SGPR_W-1:0]  map_sgpr,
  input  logic [6:0]         map_next,
  output logic               map_release,
  output logic [6:0]         map_release_index,

  // Preload lookup
  output logic               preload_valid,
  input  logic               preload_taken,
  output logic [1:0]         preload_dest,
  output logic [VMID_W-1:0]  preload_vmid,
  output logic [47:2]        preload_address,
  output logic [2:0]         preload_last,
  output logic [META_W-1:0]  preload_meta,

  // Launch preloads accepted
  input  logic [1:0]         preload_ack_valid,
  input  logic [1:0]         preload_ack_err,

  // Granted wave
  input  logic               grant_full,
  output logic               grant_push,
  output logic [SLOT_W-1:0]  grant_slot,
  output logic [WAVE_W-1:0]  grant_tag,
  output logic [5:0]         grant_entries,
  output logic               grant_err
);

  typedef enum logic [1:0] {
    IDLE,
    RECORD,
    START,
    ISSUE
  } state_t;

  state_t state;

  logic [SLOT_W-1:0]  slot;
  logic [WAVE_W-1:0]  tag;
  logic [VMID_W-1:0]  vmid;
  logic [6:0]         current;
  logic [5:0]         remaining;
  logic               wave_err;
  logic               port;
  logic               start;
  logic               last_taken;

  // One wave per preload port waits for its acknowledgements, because they carry no wave tag.
  logic [1:0]         active;
  logic [1:0]         issued;
  logic [5:0]         outstanding [2];
  logic [1:0]         port_err;
  logic [SLOT_W-1:0]  port_slot [2];
  logic [WAVE_W-1:0]  port_tag [2];
  logic [5:0]         port_entries [2];
  logic [1:0]         complete;
  logic               older_port;
  logic               head_port;
  logic               retire;
  logic               other_stays;

  // Read the record of the next released wave
  assign record_read_request = state == IDLE && !release_empty;
  assign release_pop = record_read_request && record_read_grant;

  // Start when the wave's port is free
  assign port = tag[0];
  assign start = state == START && !active[port];

  // Issue one preload per map entry
  assign preload_valid = state == ISSUE;
  assign preload_dest = port ? DEST_PRELOAD1 : DEST_PRELOAD0;
  assign preload_vmid = vmid;
  assign preload_address = map_descriptor;
  assign preload_last = map_last;
  assign preload_meta = {tag, map_sgpr};
  assign last_taken = preload_taken && remaining == 6'd1;

  // Follow the wave's list of map entries
  assign map_read_enable = (start && remaining != 6'd0) || (preload_taken && !last_taken);
  assign map_read_index = start ? current : map_next;

  // Free each entry's bitmap bit once its preload is on the lane
  // The entries count as free for admission only at the grant handshake.
  assign map_release = preload_taken;
  assign map_release_index = current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (release_pop) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          state <= START;
        end
        START: begin
          if (start) begin
            state <= remaining == 6'd0 ? IDLE : ISSUE;
          end
        end
        ISSUE: begin
          if (last_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the wave being issued
  always_ff @(posedge clk) begin
    if (release_pop) begin
      slot <= release_slot;
    end
    if (state == RECORD) begin
      tag <= record_tag;
      vmid <= record_vmid;
      current <= record_head;
      remaining <= record_count;
      wave_err <= record_err;
    end else if (preload_taken) begin
      current <= map_next;
      remaining <= remaining - 6'd1;
    end
  end

  // Retire waves in release order
  assign head_port = active[older_port] ? older_port : !older_port;
  assign retire = complete[head_port] && !grant_full;
  assign other_stays = active[!port] && !(retire && head_port == !port);

  assign grant_push = retire;
  assign grant_slot = port_slot[head_port];
  assign grant_tag = port_tag[head_port];
  assign grant_entries = port_entries[head_port];
  assign grant_err = port_err[head_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_port <= 1'b0;
    end else if (start) begin
      older_port <= other_stays ? !port : port;
    end else if (retire) begin
      older_port <= !head_port;
    end
  end

  // Track each port's wave
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic sent;

    assign sent = preload_taken && port == 1'(p);
    assign complete[p] = active[p] && issued[p] && outstanding[p] == 6'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[p] <= 1'b0;
        issued[p] <= 1'b0;
        outstanding[p] <= '0;
        port_err[p] <= 1'b0;
      end else begin
        if (start && port == 1'(p)) begin
          active[p] <= 1'b1;
          issued[p] <= remaining == 6'd0;
          port_err[p] <= wave_err;
        end else begin
          if (retire && head_port == 1'(p)) begin
            active[p] <= 1'b0;
          end
          if (last_taken && port == 1'(p)) begin
            issued[p] <= 1'b1;
          end
          if (preload_ack_valid[p] && preload_ack_err[p]) begin
            port_err[p] <= 1'b1;
          end
        end
        if (sent != preload_ack_valid[p]) begin
          outstanding[p] <= sent ? outstanding[p] + 6'd1 : outstanding[p] - 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start && port == 1'(p)) begin
        port_slot[p] <= slot;
        port_tag[p] <= tag;
        port_entries[p] <= remaining;
      end
    end
  end

endmodule
