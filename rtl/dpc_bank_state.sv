// Valid, poison and LRU flops
module dpc_bank_state
  import dpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Tag stage read
  input  logic [4:0]      lookup_set,
  output logic [WAYS-1:0] way_valid,
  output logic [WAYS-1:0] way_poison,

  // Tag errors found in the compare stage
  input  logic [WAYS-1:0] error_way,

  // Fill install in the request register
  input  logic            install,
  input  logic [4:0]      install_set,
  input  logic            install_way,
  input  logic            install_poison,

  // Hit in the compare register
  input  logic            touch,
  input  logic [4:0]      touch_set,
  input  logic            touch_way,

  // Victim of the held fill
  input  logic [4:0]      fill_set,
  input  logic [WAYS-1:0] fill_held,
  output logic            fill_way,
  output logic            fill_blocked,

  input  logic            clear_all
);

  logic [SETS*WAYS-1:0] valid;
  logic [SETS*WAYS-1:0] poison;
  logic [SETS-1:0]      lru;
  logic [WAYS-1:0]      fill_valid;

  assign way_valid  = valid[{lookup_set, 1'b0} +: 2];
  assign way_poison = poison[{lookup_set, 1'b0} +: 2];
  assign fill_valid = valid[{fill_set, 1'b0} +: 2];

  // Pick a way that is not held, then an empty one, then the LRU way
  always_comb begin
    if (fill_held[0]) begin
      fill_way = 1'b1;
    end else if (fill_held[1]) begin
      fill_way = 1'b0;
    end else if (!fill_valid[0]) begin
      fill_way = 1'b0;
    end else if (!fill_valid[1]) begin
      fill_way = 1'b1;
    end else begin
      fill_way = lru[fill_set];
    end
  end

  assign fill_blocked = (fill_held == 2'b11);

  // A fill into the same way wins over a tag error clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid <= '0;
    end else begin
      if (error_way[0]) begin
        valid[{lookup_set, 1'b0}] <= 1'b0;
      end
      if (error_way[1]) begin
        valid[{lookup_set, 1'b1}] <= 1'b0;
      end
      if (install) begin
        valid[{install_set, install_way}] <= 1'b1;
      end
    end
  end

  // Mark lines installed from a fill with an error
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      poison <= '0;
    end else if (install) begin
      poison[{install_set, install_way}] <= install_poison;
    end
  end

  // Point at the way not used last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (touch) begin
        lru[touch_set] <= !touch_way;
      end
      if (install) begin
        lru[install_set] <= !install_way;
      end
    end
  end

endmodule
