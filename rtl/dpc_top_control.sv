// Control registers and AXI4-Lite slave
module dpc_top_control
  import dpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_open,

  // AXI4-Lite
  // Every register field sits in byte 0 of a word, so the byte offset, the upper data bytes and their
  // strobes are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // Register writes towards the core clock
  output logic                invalidate_write,
  output logic                clear_write,
  output logic                inject_write,
  output logic [2:0]          inject_write_arm,
  output logic [1:0]          inject_write_bank,

  // Register sources on the core clock
  input  logic                busy,
  input  logic                core_in_reset,
  input  logic [2:0]          armed,
  input  logic [1:0]          armed_bank,
  input  logic [5:0][31:0]    count,
  input  logic [47:6]         error_address
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_ERR_INJECT  = 10'h003;
  localparam logic [9:0] REG_HIT         = 10'h004;
  localparam logic [9:0] REG_MISS        = 10'h005;
  localparam logic [9:0] REG_FILL        = 10'h006;
  localparam logic [9:0] REG_CORRECTED   = 10'h007;
  localparam logic [9:0] REG_UNCORRECTED = 10'h008;
  localparam logic [9:0] REG_POISON      = 10'h009;
  localparam logic [9:0] REG_ERR_ADDR_LO = 10'h00A;
  localparam logic [9:0] REG_ERR_ADDR_HI = 10'h00B;
  localparam logic [9:0] REG_LAST        = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h4450_4301;

  logic       aw_full;
  logic [9:0] aw_index;
  logic       w_full;
  logic [2:0] w_bits;
  logic [1:0] w_bank;
  logic       w_low_byte;
  logic       bvalid_q;
  logic       rvalid_q;
  logic       read_pending;
  logic       write_go;
  logic       write_low;
  logic [9:0] read_index;
  logic       busy_seen;
  logic [31:0] read_value;

  // Open the ports only once the control domain has left reset
  assign axi_awready = port_open & ~aw_full & ~bvalid_q;
  assign axi_wready  = port_open & ~w_full & ~bvalid_q;
  assign axi_bvalid  = port_open & bvalid_q;
  assign axi_arready = port_open & ~read_pending & ~rvalid_q;
  assign axi_rvalid  = port_open & rvalid_q;

  // Collect write address and data in either order
  assign write_go  = aw_full & w_full;
  assign write_low = write_go & w_low_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full  <= 1'b0;
      w_full   <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (write_go) begin
        aw_full <= 1'b0;
      end else if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end

      if (write_go) begin
        w_full <= 1'b0;
      end else if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end

      if (write_go) begin
        bvalid_q <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_index <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_bits     <= axi_wdata[2:0];
      w_bank     <= axi_wdata[5:4];
      w_low_byte <= axi_wstrb[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bresp <= (aw_index > REG_LAST) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Hand register writes to the core clock for one control cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_write <= 1'b0;
      clear_write      <= 1'b0;
      inject_write     <= 1'b0;
    end else begin
      invalidate_write <= write_low & (aw_index == REG_CTRL) & w_bits[0];
      clear_write      <= write_low & (aw_index == REG_CTRL) & w_bits[1];
      inject_write     <= write_low & (aw_index == REG_ERR_INJECT);
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      inject_write_arm  <= w_bits;
      inject_write_bank <= w_bank;
    end
  end

  // Show an invalidate as busy until the banks report it
  assign busy_seen = busy | (invalidate_write & ~core_in_reset);

  // Take the read address, then select the value in the next cycle
  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      read_index <= axi_araddr[11:2];
    end
  end

  always_comb begin
    case (read_index)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value = {30'd0, core_in_reset, busy_seen};
      REG_ERR_INJECT:  read_value = {26'd0, armed_bank, 1'b0, armed};
      REG_HIT:         read_value = count[0];
      REG_MISS:        read_value = count[1];
      REG_FILL:        read_value = count[2];
      REG_CORRECTED:   read_value = count[3];
      REG_UNCORRECTED: read_value = count[4];
      REG_POISON:      read_value = count[5];
      REG_ERR_ADDR_LO: read_value = {error_address[31:6], 6'd0};
      REG_ERR_ADDR_HI: read_value = {16'd0, error_address[47:32]};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      read_pending <= axi_arvalid & axi_arready;
      if (read_pending) begin
        rvalid_q <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (read_pending) begin
      axi_rdata <= read_value;
      axi_rresp <= (read_index > REG_LAST) ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
