// Preload map entry pool
module dpc_walker_map_pool
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Entries taken and given back
  input  logic        allocate,
  output logic [6:0]  free_index,
  input  logic        release_valid,
  input  logic [6:0]  release_index,

  // Reservations
  input  logic [5:0]  reserve_count,
  input  logic [3:0]  return_count,
  input  logic [5:0]  grant_count,
  output logic [7:0]  free_count
);

  logic [MAP_ENTRIES-1:0] used;

  // Find the lowest free entry by a tree of pairs
  localparam int LEVELS = $clog2(MAP_ENTRIES);

  logic [MAP_ENTRIES-1:0] found [LEVELS+1];
  logic [6:0]             index [LEVELS+1][MAP_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
      found[0][entry] = !used[entry];
      index[0][entry] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      found[level] = '0;
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        index[level][entry] = '0;
      end
      for (int pair = 0; pair < (MAP_ENTRIES >> level); pair++) begin
        found[level][pair] = found[level-1][2*pair] || found[level-1][2*pair+1];
        index[level][pair] = index[level-1][2*pair];
        if (!found[level-1][2*pair]) begin
          index[level][pair] = index[level-1][2*pair+1] | (7'd1 << (level - 1));
        end
      end
    end
  end

  assign free_index = index[LEVELS][0];

  // Update the free bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      if (allocate) begin
        used[free_index] <= 1'b1;
      end
      if (release_valid) begin
        used[release_index] <= 1'b0;
      end
    end
  end

  // Count entries that no wave holds or has reserved
  // A launch reserves two entries per table entry, the walk gives back what it did not write, and the grant gives back the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 8'(MAP_ENTRIES);
    end else begin
      free_count <= free_count - {2'b00, reserve_count} + {4'd0, return_count} + {2'b00, grant_count};
    end
  end

endmodule
