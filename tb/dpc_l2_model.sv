// L2 model on the fill link
module dpc_l2_model
  import dpc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         armed,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [47:6]  fill_req_addr,
  input  logic [3:0]   fill_req_vmid,
  input  logic [4:0]   fill_req_id,

  output logic         fill_rsp_valid,
  output logic [4:0]   fill_rsp_id,
  output logic [511:0] fill_rsp_data,
  output logic         fill_rsp_err,
  input  logic         fill_rsp_credit
);

  localparam int IDS = 16;
  localparam int STREAM = 7;

  // Settings, changed by the test
  int unsigned generation;
  int unsigned min_delay;
  int unsigned max_delay;
  int unsigned ready_percent;
  int unsigned send_percent;
  bit          hold;
  int unsigned release_budget;
  bit          oldest_first;
  bit          directed;

  // Lines answered only through the answer queue, and that queue, {vmid, line}
  bit          withheld [logic [45:0]];
  logic [45:0] answer_queue [$];

  // Requests in flight, by identifier
  bit           busy [IDS];
  logic [47:6]  line [IDS];
  logic [3:0]   vmid [IDS];
  int unsigned  line_generation [IDS];
  longint       due [IDS];
  longint       asked_at [IDS];

  // Outputs for the next falling edge
  logic         next_ready;
  logic         next_valid;
  logic [4:0]   next_id;
  logic [511:0] next_data;
  logic         next_err;

  // State and statistics
  int          credits;
  longint      cycle;
  longint      requests;
  longint      fills;
  longint      credit_pulses;
  longint      last_fill_cycle;
  int unsigned seed;

  // Start idle
  initial begin
    generation = 0;
    min_delay = 4;
    max_delay = 40;
    ready_percent = 100;
    send_percent = 100;
    hold = 0;
    release_budget = 0;
    oldest_first = 0;
    directed = 0;
    credits = 2;
    cycle = 0;
    requests = 0;
    fills = 0;
    credit_pulses = 0;
    last_fill_cycle = 0;
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 0;
      line[id] = '0;
      vmid[id] = '0;
      line_generation[id] = 0;
      due[id] = 0;
      asked_at[id] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_stream(STREAM, seed);
    next_ready = 1'b0;
    next_valid = 1'b0;
    next_id = '0;
    next_data = '0;
    next_err = 1'b0;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_id = '0;
    fill_rsp_data = '0;
    fill_rsp_err = 1'b0;
  end

  // Count requests still unanswered
  function automatic int pending();
    int total;
    total = 0;
    for (int id = 0; id < IDS; id++) begin
      total += int'(busy[id]);
    end
    return total;
  endfunction

  // Keep a line back until it is queued for an answer
  function automatic void withhold(input logic [3:0] space, input logic [47:6] address);
    withheld[{space, address}] = 1'b1;
  endfunction

  // Answer a line as soon as it is asked for and a credit is held, after the lines queued before it
  function automatic void answer(input logic [3:0] space, input logic [47:6] address);
    withheld.delete({space, address});
    answer_queue.push_back({space, address});
  endfunction

  // Tell whether a line has been asked for and not answered
  function automatic bit asked(input logic [3:0] space, input logic [47:6] address);
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && line[id] == address && vmid[id] == space) return 1;
    end
    return 0;
  endfunction

  // Check a new request
  function automatic void take_request(input logic [47:6] address, input logic [3:0] space, input logic [4:0] id);
    int slot;
    if (id[4] !== 1'b0) begin
      fail($sformatf("fill request id %b has bit 4 set", id));
    end
    if (id[3:2] !== address[7:6]) begin
      fail($sformatf("fill request id %b names bank %0d for line %h of bank %0d", id, id[3:2], {address, 6'b0}, address[7:6]));
    end
    slot = id[3:0];
    if (busy[slot]) begin
      fail($sformatf("fill request id %b reused while outstanding (line %h)", id, {line[slot], 6'b0}));
    end
    for (int other = 0; other < IDS; other++) begin
      if (busy[other] && line[other] == address && vmid[other] == space) begin
        fail($sformatf("second fill request for line %h vmid %0d (ids %b and %b)", {address, 6'b0}, space, 5'(other), id));
      end
    end
    busy[slot] = 1'b1;
    line[slot] = address;
    vmid[slot] = space;
    line_generation[slot] = generation;
    due[slot] = cycle + min_delay + draw(STREAM, max_delay - min_delay + 1);
    asked_at[slot] = cycle;
    requests++;
  endfunction

  // Send the answer to one request at the next falling edge
  function automatic void send(input int id);
    busy[id] = 1'b0;
    credits--;
    fills++;
    last_fill_cycle = cycle;
    next_valid = 1'b1;
    next_id = {1'(next_random(STREAM)), 4'(id)};
    next_data = memory_line(vmid[id], line[id], line_generation[id]);
    next_err = poisoned(line[id]);
  endfunction

  // Serve the link
  always @(posedge clk) begin
    int choice;
    int ready_ids [$];
    bit send_now;
    bit ready_next;

    send_now = chance(STREAM, send_percent);
    ready_next = chance(STREAM, ready_percent);
    cycle <= cycle + 1;
    next_valid = 1'b0;
    next_id = 5'(next_random(STREAM));
    next_err = 1'b0;

    if (!core_rst_n) begin
      // Share the core reset: both sides leave it with two credits
      credits = 2;
      for (int id = 0; id < IDS; id++) begin
        busy[id] = 1'b0;
      end
      if (armed && fill_rsp_credit !== 1'b0) begin
        fail("fill_rsp_credit pulsed in reset");
      end
    end else begin
      if (fill_rsp_credit === 1'b1) begin
        credits++;
        credit_pulses++;
        if (credits > 2) begin
          fail($sformatf("fill_rsp_credit returned a third credit (cycle %0d)", cycle));
          credits = 2;
        end
      end
      if (fill_req_valid && fill_req_ready) begin
        take_request(fill_req_addr, fill_req_vmid, fill_req_id);
      end

      // Answer the head of the answer queue once it is asked for. Otherwise, unless directed, answer one due
      // request that is not withheld, in random order or the oldest first; a held L2 answers only its release budget.
      choice = -1;
      for (int id = 0; id < IDS; id++) begin
        if (answer_queue.size() > 0 && busy[id] && {vmid[id], line[id]} == answer_queue[0]) choice = id;
      end
      if (credits > 0 && choice >= 0) begin
        void'(answer_queue.pop_front());
        send(choice);
      end else if (credits > 0 && !directed && (!hold || release_budget > 0) && send_now) begin
        ready_ids.delete();
        for (int id = 0; id < IDS; id++) begin
          if (busy[id] && due[id] <= cycle && !withheld.exists({vmid[id], line[id]})) ready_ids.push_back(id);
        end
        if (ready_ids.size() > 0) begin
          choice = ready_ids[draw(STREAM, ready_ids.size())];
          if (oldest_first) begin
            foreach (ready_ids[index]) if (asked_at[ready_ids[index]] < asked_at[choice]) choice = ready_ids[index];
          end
          if (hold) release_budget--;
          send(choice);
        end
      end
    end

    next_ready = ready_next;
  end

  // Drive the link at the falling edge, away from every clock edge of the design
  always @(negedge clk) begin
    fill_req_ready = next_ready;
    fill_rsp_valid = next_valid;
    fill_rsp_id = next_id;
    fill_rsp_data = next_data;
    fill_rsp_err = next_err;
  end

endmodule
