// Bind-table entry walker
module dpc_walker_entries
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Table read responses
  input  logic               response_valid,
  output logic               response_ready,
  input  logic [223:0]       response_entries,
  input  logic [SLOT_W-1:0]  response_slot,
  input  logic [1:0]         response_last_entry,
  input  logic               response_err,
  output logic               response_done,

  // Wave record of the response's slot
  output logic [SLOT_W-1:0]  record_slot,
  output logic               record_read_request,
  input  logic [WAVE_W-1:0]  record_read_tag,
  input  logic [VMID_W-1:0]  record_read_vmid,
  input  logic [6:0]         record_read_head,
  input  logic [5:0]         record_read_count,
  input  logic               record_read_err,
  input  logic               record_write_hold,
  output logic               record_write_enable,
  output logic [WAVE_W-1:0]  record_write_tag,
  output logic [VMID_W-1:0]  record_write_vmid,
  output logic [6:0]         record_write_head,
  output logic [5:0]         record_write_count,
  output logic               record_write_err,

  // Map entry written at the free index
  input  logic [6:0]         map_free_index,
  output logic               map_write_enable,
  output logic [47:2]        map_write_descriptor,
  output logic [2:0]         map_write_last,
  output logic [SGPR_W-1:0]  map_write_sgpr,
  output logic [6:0]         map_write_next,
  output logic [3:0]         map_return_count,

  // Fetch lookup
  output logic               fetch_valid,
  input  logic               fetch_taken,
  output logic [VMID_W-1:0]  fetch_vmid,
  output logic [47:6]        fetch_line
);

  localparam int BUFFER_W = 1 + 2 + SLOT_W + 224;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SPLIT,
    WRITE
  } state_t;

  state_t state;

  logic [BUFFER_W-1:0] buffer_head;
  logic                buffer_empty;
  logic                buffer_full;
  logic [223:0]        entries;
  logic [SLOT_W-1:0]   slot;
  logic [1:0]          last_entry;
  logic                table_err;

  logic [1:0]          entry_index;
  logic                second_half;
  logic [3:0]          allocated;
  logic [WAVE_W-1:0]   tag;
  logic [VMID_W-1:0]   vmid;
  logic [6:0]          map_head;
  logic [5:0]          map_count;
  logic                wave_err;

  logic [55:0]         entry;
  logic [45:0]         dword_address;
  logic [3:0]          end_offset;
  logic                crosses;
  logic [42:0]         next_half;
  logic                fetch_needed;
  logic                step;

  // Buffer responses
  dpc_walker_fifo #(
    .WIDTH (BUFFER_W),
    .DEPTH (2)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (response_valid && response_ready),
    .push_data ({response_err, response_last_entry, response_slot, response_entries}),
    .pop       (response_done),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .full      (buffer_full)
  );

  assign response_ready = !buffer_full;
  assign {table_err, last_entry, slot, entries} = buffer_head;

  // Split the current entry into halves
  assign entry = entries[entry_index*56 +: 56];
  assign dword_address = entry[45:0];
  assign end_offset = {1'b0, dword_address[2:0]} + {1'b0, entry[48:46]};
  assign crosses = end_offset[3];
  assign next_half = dword_address[45:3] + 43'd1;

  always_comb begin
    if (second_half) begin
      map_write_descriptor = {next_half, 3'b000};
      map_write_last = end_offset[2:0];
      map_write_sgpr = entry[55:49] + {3'b000, 4'd8 - {1'b0, dword_address[2:0]}};
      fetch_needed = dword_address[3];
      fetch_line = next_half[42:1];
    end else begin
      map_write_descriptor = dword_address;
      map_write_last = crosses ? 3'd7 : end_offset[2:0];
      map_write_sgpr = entry[55:49];
      fetch_needed = 1'b1;
      fetch_line = dword_address[45:4];
    end
  end

  assign fetch_valid = state == SPLIT && fetch_needed;
  assign fetch_vmid = vmid;
  assign step = state == SPLIT && (!fetch_needed || fetch_taken);

  // Link each new map entry at the head
  assign map_write_enable = step;
  assign map_write_next = map_head;

  // Read and write the record of the slot
  assign record_slot = slot;
  assign record_read_request = state == IDLE && !buffer_empty;
  assign record_write_enable = state == WRITE && !record_write_hold;
  assign record_write_tag = tag;
  assign record_write_vmid = vmid;
  assign record_write_head = map_head;
  assign record_write_count = map_count;
  assign record_write_err = wave_err || table_err;

  // Return the reservations left unused
  assign response_done = record_write_enable;
  assign map_return_count = (({2'b00, last_entry} + 4'd1) << 1) - allocated;

  // Walk the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (record_read_request) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= table_err ? WRITE : SPLIT;
        end
        SPLIT: begin
          if (step && !(crosses && !second_half) && entry_index == last_entry) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (!record_write_hold) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the record and step through the entries
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      tag <= record_read_tag;
      vmid <= record_read_vmid;
      map_head <= record_read_head;
      map_count <= record_read_count;
      wave_err <= record_read_err;
      entry_index <= '0;
      second_half <= 1'b0;
      allocated <= '0;
    end else if (step) begin
      map_head <= map_free_index;
      map_count <= map_count + 6'd1;
      allocated <= allocated + 4'd1;
      if (crosses && !second_half) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        entry_index <= entry_index + 2'd1;
      end
    end
  end

endmodule
