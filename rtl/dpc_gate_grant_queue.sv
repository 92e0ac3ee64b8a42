// Launch grant queue
module dpc_gate_grant_queue
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Granted waves in order
  input  logic               push,
  input  logic [SLOT_W-1:0]  push_slot,
  input  logic [WAVE_W-1:0]  push_tag,
  input  logic [5:0]         push_entries,
  input  logic               push_err,
  output logic               full,

  // Launch grant
  output logic               grant_valid,
  input  logic               grant_ready,
  output logic [WAVE_W-1:0]  grant_wave,
  output logic               grant_err,

  // Slot and map entries freed by the grant
  output logic               free_valid,
  output logic [SLOT_W-1:0]  free_slot,
  output logic [5:0]         free_entries
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = SLOT_W + 6 + WAVE_W + 1;

  // Keep the head in entry 0 so that the grant leaves from flops.
  logic [DEPTH-1:0]   valid;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic               pop;
  logic [DEPTH-1:0]   shifted;

  assign pop = valid[0] && grant_ready;
  assign shifted = pop ? valid >> 1 : valid;
  assign full = valid[DEPTH-1];

  // Shift on grant and append behind the last entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic               append;
    logic               behind_valid;
    logic [ENTRY_W-1:0] behind_entry;

    if (index == 0) begin : g_first
      assign append = push && !shifted[0];
    end else begin : g_other
      assign append = push && !shifted[index] && shifted[index - 1];
    end

    if (index < DEPTH - 1) begin : g_shift
      assign behind_valid = valid[index + 1];
      assign behind_entry = entry[index + 1];
    end else begin : g_last
      assign behind_valid = 1'b0;
      assign behind_entry = entry[index];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[index] <= 1'b0;
        entry[index] <= '0;
      end else if (append) begin
        valid[index] <= 1'b1;
        entry[index] <= {push_slot, push_entries, push_tag, push_err};
      end else if (pop) begin
        valid[index] <= behind_valid;
        entry[index] <= behind_entry;
      end
    end
  end

  assign grant_valid = valid[0];
  assign {free_slot, free_entries, grant_wave, grant_err} = entry[0];
  assign free_valid = pop;

endmodule
