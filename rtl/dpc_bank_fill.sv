// Fill skid, staging and write buffer
module dpc_bank_fill
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Fill bus
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [MSHR_W-1:0]    fill_mshr,
  input  logic [LINE_BITS-1:0] fill_data,
  input  logic                 fill_err,

  // Held fill towards the arbiter
  output logic                 held_valid,
  output logic [MSHR_W-1:0]    held_mshr,
  output logic                 held_err,
  input  logic                 take_fill,

  // Error injection
  input  logic [2:0]           inject_arm,
  output logic [2:0]           inject_used,
  output logic                 inject_tag,

  // Pipeline
  input  logic [5:0]           install_row,
  input  logic                 stage_move,
  input  logic                 buffer_write,

  output logic                 buffer_valid,
  output logic [5:0]           buffer_row,
  output logic [LINE_BITS-1:0] buffer_data,
  output logic [63:0]          buffer_check
);

  logic                 holding;
  logic                 taken;
  logic [LINE_BITS-1:0] held_data;
  logic [2:0]           inject;
  logic [2:0]           spent;
  logic [2:0]           armed;
  logic [5:0]           row;
  logic [63:0]          encoded;

  // Hold the fill from the bus until its data has moved to the write buffer
  assign fill_ready = !holding;
  assign held_valid = holding && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      taken   <= 1'b0;
    end else if (stage_move) begin
      holding <= 1'b0;
      taken   <= 1'b0;
    end else begin
      if (fill_valid && fill_ready) begin
        holding <= 1'b1;
      end
      if (take_fill) begin
        taken <= 1'b1;
      end
    end
  end

  dpc_bank_gated_register #(.WIDTH(MSHR_W + 1 + LINE_BITS)) u_held (
    .clk     (clk),
    .enable  (fill_valid && fill_ready),
    .scan_en (scan_en),
    .d       ({fill_mshr, fill_err, fill_data}),
    .q       ({held_mshr, held_err, held_data})
  );

  // Use each armed bit once, until the top drops it
  assign armed = inject_arm & ~spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spent       <= '0;
      inject_used <= '0;
    end else begin
      spent       <= (spent | (take_fill ? armed : 3'b000)) & inject_arm;
      inject_used <= take_fill ? armed : 3'b000;
    end
  end

  dpc_bank_gated_register #(.WIDTH(3 + 6)) u_install (
    .clk     (clk),
    .enable  (take_fill),
    .scan_en (scan_en),
    .d       ({armed, install_row}),
    .q       ({inject, row})
  );

  assign inject_tag = inject[0];

  // Encode the eight granules
  for (genvar granule = 0; granule < 8; granule++) begin : g_granule
    dpc_secded_data_encode u_encode (
      .data  (held_data[64*granule +: 64]),
      .check (encoded[8*granule +: 8])
    );
  end

  // Load the buffer as the fill leaves the compare stage, two cycles after its tag write
  dpc_bank_gated_register #(.WIDTH(6 + LINE_BITS + 64)) u_buffer (
    .clk     (clk),
    .enable  (stage_move),
    .scan_en (scan_en),
    .d       ({row, held_data ^ {{(LINE_BITS-1){1'b0}}, inject[1]}, encoded ^ {63'd0, inject[2]}}),
    .q       ({buffer_row, buffer_data, buffer_check})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (stage_move) begin
      buffer_valid <= 1'b1;
    end else if (buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

endmodule
