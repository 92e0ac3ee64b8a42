// AXI4-Lite master on the control clock
module dpc_axi_master
  import dpc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ctrl_clk_out,
  input  logic        ctrl_rst_n,
  input  logic        judged,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT = 200;
  localparam int STREAM = 11;

  // Settings, changed by the test
  int unsigned ready_percent;
  int unsigned order;

  // Slave outputs as they stand before the next control edge
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // State
  longint      cycle;
  int          writes_open;
  int          reads_open;
  int          addresses_taken;
  int          data_taken;
  bit          in_reset_seen;
  int unsigned reset_edges;
  int unsigned reset_grace;
  int unsigned seed;
  logic        bvalid_held;
  logic [1:0]  bresp_held;
  logic        rvalid_held;
  logic [33:0] rpayload_held;

  // Start idle
  initial begin
    ready_percent = 100;
    order = 0;
    cycle = 0;
    writes_open = 0;
    reads_open = 0;
    addresses_taken = 0;
    data_taken = 0;
    in_reset_seen = 0;
    reset_edges = 0;
    if (!$value$plusargs("reset_grace=%d", reset_grace)) reset_grace = 4;
    bvalid_held = 0;
    bresp_held = '0;
    rvalid_held = 0;
    rpayload_held = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_stream(STREAM, seed);
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // Sample the slave at every falling edge of clk. The control edge follows half a core cycle after the last one
  // of them, and the master drives only at the falling edge just after a control edge, so no simulator can order
  // the sample against a change.
  always @(negedge clk) begin
    awready = axi_awready;
    wready = axi_wready;
    bvalid = axi_bvalid;
    bresp = axi_bresp;
    arready = axi_arready;
    rvalid = axi_rvalid;
    rdata = axi_rdata;
    rresp = axi_rresp;
  end

  // Wait for a control edge; give up on a control reset
  task automatic step(output bit lost);
    @(posedge ctrl_clk_out);
    lost = !ctrl_rst_n;
  endtask

  // Wait until the master may drive
  task automatic drive_point();
    @(negedge clk);
  endtask

  // Drop the write channels
  task automatic drop_write();
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  // Drop the read channels
  task automatic drop_read();
    drive_point();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Write one register
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    bit address_raised;
    bit data_raised;
    bit ready_next;
    bit address_taken;
    bit data_taken_now;
    int waited;
    int mode;
    int lag;
    bit aborted;

    done = 0;
    response = 2'bxx;
    mode = (order == 0) ? draw(STREAM, 3) : int'(order) - 1;
    step(aborted);
    if (aborted) begin
      drop_write();
      return;
    end

    // Raise the second channel a few cycles after the first, never waiting for a ready
    lag = (mode == 0) ? 0 : 1 + int'(draw(STREAM, 3));
    address_raised = (mode != 2);
    data_raised = (mode != 1);
    drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = address_raised;
    axi_wvalid = data_raised;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      step(aborted);
      if (aborted) begin
        drop_write();
        return;
      end
      address_taken = axi_awvalid && awready;
      data_taken_now = axi_wvalid && wready;
      drive_point();
      if (address_taken) begin
        address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (data_taken_now) begin
        data_done = 1;
        axi_wvalid = 1'b0;
      end
      waited++;
      if (waited >= lag && !address_raised) begin
        axi_awvalid = 1'b1;
        address_raised = 1;
      end
      if (waited >= lag && !data_raised) begin
        axi_wvalid = 1'b1;
        data_raised = 1;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("axi: write of %03h not accepted in %0d control cycles", address, TIMEOUT));
        drop_write();
        return;
      end
    end

    // Take the response
    axi_bready = chance(STREAM, ready_percent);
    waited = 0;
    while (1) begin
      step(aborted);
      if (aborted) begin
        drop_write();
        return;
      end
      if (bvalid && axi_bready) break;
      ready_next = chance(STREAM, ready_percent);
      drive_point();
      axi_bready = ready_next;
      if (++waited > TIMEOUT) begin
        fail($sformatf("axi: no write response for %03h in %0d control cycles", address, TIMEOUT));
        drop_write();
        return;
      end
    end
    response = bresp;
    drive_point();
    axi_bready = 1'b0;
    done = 1;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int waited;
    bit ready_next;
    bit aborted;

    done = 0;
    data = 'x;
    response = 2'bxx;
    step(aborted);
    if (aborted) begin
      drop_read();
      return;
    end
    drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (1) begin
      step(aborted);
      if (aborted) begin
        drop_read();
        return;
      end
      if (axi_arvalid && arready) break;
      if (++waited > TIMEOUT) begin
        fail($sformatf("axi: read of %03h not accepted in %0d control cycles", address, TIMEOUT));
        drop_read();
        return;
      end
    end
    ready_next = chance(STREAM, ready_percent);
    drive_point();
    axi_arvalid = 1'b0;
    axi_rready = ready_next;
    waited = 0;
    while (1) begin
      step(aborted);
      if (aborted) begin
        drop_read();
        return;
      end
      if (rvalid && axi_rready) break;
      ready_next = chance(STREAM, ready_percent);
      drive_point();
      axi_rready = ready_next;
      if (++waited > TIMEOUT) begin
        fail($sformatf("axi: no read data for %03h in %0d control cycles", address, TIMEOUT));
        drop_read();
        return;
      end
    end
    data = rdata;
    response = rresp;
    drive_point();
    axi_rready = 1'b0;
    done = 1;
  endtask

  // Check the slave side at every control edge
  always @(posedge ctrl_clk_out) begin
    cycle <= cycle + 1;

    // Judge the outputs in reset from the fifth control edge, since they fall at the fourth
    reset_edges = ctrl_rst_n ? 0 : reset_edges + 1;
    if (!ctrl_rst_n) begin
      in_reset_seen = 1;
      if (judged && reset_edges > reset_grace && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
        fail($sformatf("axi: ready high in control reset (aw %b w %b ar %b)", awready, wready, arready));
      end
      if (judged && reset_edges > reset_grace && (bvalid !== 1'b0 || rvalid !== 1'b0)) begin
        fail($sformatf("axi: valid high in control reset (b %b r %b)", bvalid, rvalid));
      end
      bvalid_held = 0;
      rvalid_held = 0;
      addresses_taken = 0;
      data_taken = 0;
      writes_open = 0;
      reads_open = 0;
    end else if (in_reset_seen && judged) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        fail("axi: control output unknown after reset");
      end
      if (bvalid_held && (bvalid !== 1'b1 || bresp !== bresp_held)) begin
        fail("axi: B channel changed before it was accepted");
      end
      if (rvalid_held && (rvalid !== 1'b1 || {rresp, rdata} !== rpayload_held)) begin
        fail("axi: R channel changed before it was accepted");
      end
      if (bvalid === 1'b1 && writes_open == 0) begin
        fail("axi: write response with no write open");
      end
      if (rvalid === 1'b1 && reads_open == 0) begin
        fail("axi: read data with no read open");
      end
      if (bvalid === 1'b1 && bresp !== 2'd0 && bresp !== 2'd2) fail($sformatf("axi: write response %0d", bresp));
      if (rvalid === 1'b1 && rresp !== 2'd0 && rresp !== 2'd2) fail($sformatf("axi: read response %0d", rresp));

      if (axi_awvalid && awready) addresses_taken++;
      if (axi_wvalid && wready) data_taken++;
      if (addresses_taken > 0 && data_taken > 0) begin
        addresses_taken--;
        data_taken--;
        writes_open++;
      end
      if (bvalid && axi_bready) writes_open--;
      if (axi_arvalid && arready) reads_open++;
      if (rvalid && axi_rready) reads_open--;
      bvalid_held = bvalid && !axi_bready;
      bresp_held = bresp;
      rvalid_held = rvalid && !axi_rready;
      rpayload_held = {rresp, rdata};
    end
  end

endmodule
