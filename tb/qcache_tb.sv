// Queue cache testbench

module qcache_tb;

  import qcache_pkg::*;
  import qcache_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real AHB_PERIOD_NS = 2.5;
  localparam int CLEAR_CYCLES = 2100;
  localparam int LATENCY_CYCLES = 12;
  localparam int ISSUE_CYCLES = 5;
  // a configuration's pop of a parked dequeue at edge P is answered at P + 5
  localparam int POP_ANSWER_CYCLES = 5;
  localparam real SENSOR_DELAY_NS = 0.2;
  localparam int AHB_TIMEOUT = 6000;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam logic [15:0] HANDLE_BASE = 16'h0000;
  localparam logic [15:0] ASID_BASE = 16'h2000;
  localparam logic [15:0] CONFIG_BASE = 16'h4000;
  localparam logic [15:0] SENSOR_CODE = 16'h8000;
  localparam logic [15:0] SENSOR_CONTROL = 16'h8004;
  localparam logic [15:0] CONFIG_STATUS = 16'h8008;
  localparam logic [15:0] HEADER_ERRORS = 16'h800C;
  localparam logic [15:0] HEADER_ERROR_LOG = 16'h8010;

  localparam logic [15:0] TENANT_A = 16'h0A5A;
  localparam logic [15:0] TENANT_B = 16'h0B6B;
  localparam int INVALID_HANDLE = 2047;
  localparam int SENSOR_THRESHOLD = 600;

  // clocks and resets
  real core_period_ns = 1.111;
  real reset_ns;
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // mesh ports
  logic req_valid[2];
  logic req_ready[2];
  logic [2:0] req_opcode[2];
  logic [10:0] req_handle[2];
  logic [6:0] req_core[2];
  logic [12:0] req_tag[2];
  logic [63:0] req_entry[2];
  logic [1:0] req_parity[2];
  logic rsp_valid[2];
  logic rsp_ready[2];
  logic [2:0] rsp_status[2];
  logic [6:0] rsp_core[2];
  logic [12:0] rsp_tag[2];
  logic [63:0] rsp_entry[2];
  logic rsp_parity[2];

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // test ports
  logic [SCAN_CHAINS-1:0] scan_out;

  // Bus HREADY comes from this slave in its data phases and from the default
  // slave otherwise, so it is high in reset and in the cycle after release.
  logic bus_data_phase = 1'b0;

  always @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) bus_data_phase <= 1'b0;
    else if (ahb_hready) bus_data_phase <= ahb_hsel;
  end

  assign ahb_hready = bus_data_phase ? ahb_hreadyout : 1'b1;

  qcache dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_opcode(req_opcode[0]),
    .req0_handle(req_handle[0]),
    .req0_core(req_core[0]),
    .req0_tag(req_tag[0]),
    .req0_entry(req_entry[0]),
    .req0_parity(req_parity[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_opcode(req_opcode[1]),
    .req1_handle(req_handle[1]),
    .req1_core(req_core[1]),
    .req1_tag(req_tag[1]),
    .req1_entry(req_entry[1]),
    .req1_parity(req_parity[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_status(rsp_status[0]),
    .rsp0_core(rsp_core[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_entry(rsp_entry[0]),
    .rsp0_parity(rsp_parity[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_status(rsp_status[1]),
    .rsp1_core(rsp_core[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_entry(rsp_entry[1]),
    .rsp1_parity(rsp_parity[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // Run state
  qcache_model model;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    reset_ns = 8.0 * core_period_ns > 4.0 * AHB_PERIOD_NS ? 8.0 * core_period_ns : 4.0 * AHB_PERIOD_NS;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The AHB clock starts at an odd phase so that the two clocks drift against each other.
  initial begin
    #0.37;
    forever #(AHB_PERIOD_NS / 2.0) ahb_clk = ~ahb_clk;
  end

  // Count core_clk edges on the falling edge so that every process sees one number per rising edge.
  always @(negedge core_clk) cycle <= cycle + 1;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("MISMATCH cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  //--------------------------------------------------------------------------
  // Mesh request and response ports
  //--------------------------------------------------------------------------

  typedef struct {
    request_t req;
    int gap;
  } stimulus_t;

  stimulus_t send_queue[2][$];
  stimulus_t offer[2];
  bit offering[2];
  int ready_percent[2];
  bit response_ready[2];

  longint accept_cycle[2][TAGS];
  int tag_target[2][TAGS];
  int accepted[2];
  int responses_taken[2];
  longint last_accept_cycle;

  // response hold check
  bit held_valid[2];
  response_t held_response[2];

  // core reset tracking
  bit in_core_reset = 1'b0;
  bit reset_acted = 1'b0;
  bit core_clear_done = 1'b0;
  longint core_release_cycle;
  longint ready_rise_cycle;
  real core_release_time;
  real ready_rise_time;

  // latency and timing records
  bit timing_record = 1'b0;
  longint timing_from;
  longint timing_to;
  int max_latency;
  longint record_accept[$];
  longint record_response[$];
  int record_bank[$];

  // responses of one queue, in the order taken
  int watched_queue = -1;
  longint watched_cycle[$];
  logic [2:0] watched_status[$];
  int window_accepts;
  longint window_start;
  longint window_end;

  int status_count[8];

  // traffic generator hooks
  int awaiting[2][QUEUES];
  int queued_requests[QUEUES];

  initial begin
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_opcode[p] = '0;
      req_handle[p] = '0;
      req_core[p] = '0;
      req_tag[p] = '0;
      req_entry[p] = '0;
      req_parity[p] = '0;
      rsp_ready[p] = 1'b1;
      ready_percent[p] = 100;
      offering[p] = 1'b0;
      for (int t = 0; t < TAGS; t++) tag_target[p][t] = -1;
    end
  end

  function automatic response_t sampled_response(int port);
    return '{rsp_status[port], rsp_core[port], rsp_tag[port], rsp_entry[port]};
  endfunction

  // Forget everything in flight when core reset takes effect
  function automatic void core_reset_seen();
    model.reset();
    for (int p = 0; p < 2; p++) begin
      send_queue[p].delete();
      held_valid[p] = 1'b0;
      for (int t = 0; t < TAGS; t++) tag_target[p][t] = -1;
      if (offering[p]) model.tag_busy[p][offer[p].req.tag] = 1'b1;
    end
    traffic_reset();
  endfunction

  // Take one response
  function automatic void take_response(int port);
    response_t response = sampled_response(port);
    string problem;
    int queue;
    int latency;
    longint accepted_at;

    if (rsp_parity[port] !== response_parity(response)) begin
      fail($sformatf("port %0d response parity wrong for %s", port, response_text(response)));
    end
    if ($isunknown(response)) begin
      fail($sformatf("port %0d response has unknown bits", port));
      return;
    end
    accepted_at = accept_cycle[port][response.tag];
    problem = model.take_response(port, response, queue);
    if (problem != "") begin
      fail($sformatf("port %0d response %s: %s", port, response_text(response), problem));
      return;
    end
    responses_taken[port]++;
    status_count[response.status]++;
    latency = int'(cycle - accepted_at);
    if (timing_record && accepted_at >= timing_from && accepted_at < timing_to) begin
      if (latency > max_latency) max_latency = latency;
      record_accept.push_back(accepted_at);
      record_response.push_back(cycle);
      record_bank.push_back(queue < 0 ? -1 : queue % BANKS);
    end
    if (queue >= 0 && queue == watched_queue) begin
      watched_cycle.push_back(cycle);
      watched_status.push_back(response.status);
    end
    if (tag_target[port][response.tag] >= 0) begin
      awaiting[port][tag_target[port][response.tag]]--;
      tag_target[port][response.tag] = -1;
    end
  endfunction

  // Accept one request
  function automatic void accept_request(int port);
    outcome_t outcome;
    request_t req = offer[port].req;

    last_accept_cycle = cycle;
    accepted[port]++;
    if (cycle >= window_start && cycle < window_end) window_accepts++;
    outcome = model.request(port, req, cycle);

    // A header error may carry another request's tag, and its own stays allocated.
    if (outcome == OUTCOME_DROPPED) return;
    accept_cycle[port][req.tag] = cycle;
    if (tag_target[port][req.tag] >= 0) queued_requests[tag_target[port][req.tag]]--;
    if (outcome == OUTCOME_REJECTED && tag_target[port][req.tag] >= 0) begin
      awaiting[port][tag_target[port][req.tag]]--;
      tag_target[port][req.tag] = -1;
    end
  endfunction

  always @(posedge core_clk) begin : port_driver
    if (core_rst_n === 1'b0) begin
      reset_acted = 1'b1;
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        core_clear_done = 1'b0;
        core_reset_seen();
      end
      for (int p = 0; p < 2; p++) begin
        if (checking && req_ready[p] !== 1'b0) fail($sformatf("req%0d_ready is not low in core reset", p));
        if (checking && rsp_valid[p] !== 1'b0) fail($sformatf("rsp%0d_valid is not low in core reset", p));
      end
    end else begin
      if (in_core_reset && !core_clear_done && req_ready[0] === 1'b1 && req_ready[1] === 1'b1) begin
        core_clear_done = 1'b1;
        in_core_reset = 1'b0;
        ready_rise_cycle = cycle;
        ready_rise_time = $realtime;
      end

      for (int p = 0; p < 2; p++) begin
        // response port
        if (held_valid[p]) begin
          if (rsp_valid[p] !== 1'b1 || sampled_response(p) != held_response[p]) begin
            fail($sformatf("rsp%0d changed before it was taken", p));
          end
        end
        held_valid[p] = 1'b0;
        if (rsp_valid[p] === 1'b1) begin
          if (!checking) begin
            if (reset_acted) fail($sformatf("rsp%0d_valid before the bench started", p));
          end else if (response_ready[p]) begin
            take_response(p);
          end else begin
            held_valid[p] = 1'b1;
            held_response[p] = sampled_response(p);
          end
        end else if (rsp_valid[p] !== 1'b0 && checking) begin
          fail($sformatf("rsp%0d_valid is unknown", p));
        end

        // request port
        if (offering[p] && req_ready[p] === 1'b1) begin
          accept_request(p);
          offering[p] = 1'b0;
        end else if (checking && in_core_reset && !core_clear_done && req_ready[p] === 1'b1) begin
          fail($sformatf("req%0d_ready rose before the clear finished on both ports", p));
        end
        if (!offering[p] && send_queue[p].size() > 0) begin
          if (send_queue[p][0].gap > 0) begin
            send_queue[p][0].gap--;
          end else begin
            offer[p] = send_queue[p].pop_front();
            offering[p] = 1'b1;
          end
        end
      end
    end

    // drive the ports for the next edge
    for (int p = 0; p < 2; p++) begin
      req_valid[p] <= offering[p];
      req_opcode[p] <= offer[p].req.opcode;
      req_handle[p] <= offer[p].req.handle;
      req_core[p] <= offer[p].req.core;
      req_tag[p] <= offer[p].req.tag;
      req_entry[p] <= offer[p].req.entry;
      req_parity[p] <= offer[p].req.parity;
      response_ready[p] = ready_percent[p] >= 100 ? 1'b1 :
                          ready_percent[p] <= 0 ? 1'b0 : ($urandom_range(99) < ready_percent[p]);
      rsp_ready[p] <= response_ready[p];
    end
  end

  // Build one request
  function automatic request_t make_request(int port, logic [2:0] opcode, int handle, int core,
                                            logic [63:0] entry);
    request_t req;
    req.opcode = opcode;
    req.handle = handle[10:0];
    req.core = core[6:0];
    req.tag = model.allocate_tag(port);
    req.entry = entry;
    req.parity = request_parity(req.opcode, req.handle, req.core, req.tag, req.entry);
    return req;
  endfunction

  function automatic logic [63:0] random_entry();
    return {$urandom(), $urandom()};
  endfunction

  // Queue one request for a port, returning its tag
  function automatic logic [12:0] send(int port, logic [2:0] opcode, int handle, int core,
                                       logic [63:0] entry = 64'd0, int gap = 0);
    stimulus_t stimulus;
    stimulus.req = make_request(port, opcode, handle, core, entry);
    stimulus.gap = gap;
    send_queue[port].push_back(stimulus);
    return stimulus.req.tag;
  endfunction

  function automatic void send_request(int port, request_t req, int gap = 0);
    stimulus_t stimulus;
    stimulus.req = req;
    stimulus.gap = gap;
    send_queue[port].push_back(stimulus);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit ports_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 && !offering[0] && !offering[1];
  endfunction

  // Wait until every request is accepted and every due response taken
  task automatic drain(int limit, string what);
    int waited = 0;
    while (!(ports_idle() && model.outstanding() == 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(2);
    if (!ports_idle() || model.outstanding() != 0) begin
      fail($sformatf("%s: %0d responses still due after %0d cycles", what, model.outstanding(), limit));
      void'(model.report_missing(8));
    end
  endtask

  // Wait until the ports are idle
  task automatic wait_sent(int limit, string what);
    int waited = 0;
    while (!ports_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ports_idle()) fail($sformatf("%s: requests not accepted in %0d cycles", what, limit));
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  bit ahb_lock = 1'b0;
  bit config_pending = 1'b0;

  // Sample the slave in an always block so that every value is the one before the edge.
  logic ahb_sampled_ready;
  logic ahb_sampled_resp;
  logic [31:0] ahb_sampled_data;

  always @(posedge ahb_clk) begin
    ahb_sampled_ready <= ahb_hready;
    ahb_sampled_resp <= ahb_hresp;
    ahb_sampled_data <= ahb_hrdata;
  end

  // Check ahb_hreadyout and ahb_hresp through every AHB reset
  // AHB-Lite asks for ready and OKAY from the assertion on. The check starts
  // after a short settling time, so that a gate netlist can be run as well.
  localparam real RESET_SETTLE_NS = 0.05;
  int ahb_reset_checks = 0;

  always @(negedge ahb_rst_n) begin
    #(RESET_SETTLE_NS);
    while (ahb_rst_n === 1'b0) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b in AHB reset", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b in AHB reset", ahb_hresp));
      ahb_reset_checks++;
      @(ahb_rst_n or ahb_hreadyout or ahb_hresp);
    end
  end

  // Wait for a rising edge of ahb_clk and for its samples
  task automatic ahb_edge();
    @(posedge ahb_clk);
    #0.01;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // A transfer normally starts its address phase after the next edge, or at
  // once with drive_now, so that it is sampled at the coming edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int result,
                              input bit drive_now = 1'b0);
    int waited = 0;
    bit first_error_cycle = 1'b0;
    read_data = '0;
    result = AHB_ABORTED;
    wait (!ahb_lock);
    ahb_lock = 1'b1;

    // address phase
    if (!drive_now) ahb_edge();

    // Keep the bus idle in AHB reset, as a master in reset does.
    if (ahb_rst_n !== 1'b1) begin
      ahb_lock = 1'b0;
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    forever begin
      ahb_edge();
      if (ahb_rst_n !== 1'b1) begin
        ahb_idle();
        ahb_lock = 1'b0;
        return;
      end
      if (ahb_sampled_ready === 1'b1) break;
      if (++waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase to %h held for %0d cycles", address, waited));
        ahb_idle();
        ahb_lock = 1'b0;
        return;
      end
    end

    // data phase
    ahb_idle();
    ahb_hwdata <= data;
    waited = 0;
    forever begin
      ahb_edge();
      if (ahb_rst_n !== 1'b1) begin
        ahb_lock = 1'b0;
        return;
      end
      if (ahb_sampled_ready === 1'b1) begin
        read_data = ahb_sampled_data;
        if (ahb_sampled_resp === 1'b1) begin
          result = AHB_ERROR;
          if (!first_error_cycle) fail($sformatf("AHB ERROR to %h without its first cycle", address));
        end else if (ahb_sampled_resp === 1'b0) begin
          result = AHB_OKAY;
        end else begin
          result = AHB_ERROR;
          fail($sformatf("AHB response to %h is unknown", address));
        end
        break;
      end
      if (ahb_sampled_resp === 1'b1) first_error_cycle = 1'b1;
      if (++waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB data phase to %h held for %0d cycles", address, waited));
        break;
      end
    end
    ahb_lock = 1'b0;
  endtask

  // Back-to-back transfers, each address phase in the data phase of the one before
  task automatic ahb_pipelined(input int count, input bit write[4], input logic [15:0] address[4],
                               input logic [31:0] data[4], output int result[4], output logic [31:0] read_data[4]);
    int accepted = 0;
    int completed = 0;
    int waited = 0;
    bit first_error_cycle = 1'b0;
    for (int i = 0; i < 4; i++) begin
      result[i] = AHB_ABORTED;
      read_data[i] = '0;
    end
    wait (!ahb_lock);
    ahb_lock = 1'b1;

    // first address phase
    ahb_edge();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address[0];
    ahb_hwrite <= write[0];
    ahb_hsize <= 3'd2;

    // At each edge with ready high, the data phase in progress ends and the
    // address phase in progress is taken.
    while (completed < count) begin
      ahb_edge();
      if (ahb_rst_n !== 1'b1) break;
      if (ahb_sampled_ready !== 1'b1) begin
        if (ahb_sampled_resp === 1'b1) first_error_cycle = 1'b1;
        if (++waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB back-to-back transfer %0d to %h held for %0d cycles", completed, address[completed],
                         waited));
          break;
        end
        continue;
      end
      waited = 0;
      if (accepted > completed) begin
        read_data[completed] = ahb_sampled_data;
        if (ahb_sampled_resp === 1'b0) begin
          result[completed] = AHB_OKAY;
        end else begin
          result[completed] = AHB_ERROR;
          if (ahb_sampled_resp !== 1'b1) fail($sformatf("AHB response to %h is unknown", address[completed]));
          else if (!first_error_cycle) fail($sformatf("AHB ERROR to %h without its first cycle", address[completed]));
        end
        first_error_cycle = 1'b0;
        completed++;
      end
      if (accepted < count) begin
        ahb_hwdata <= data[accepted];
        accepted++;
        if (accepted < count) begin
          ahb_haddr <= address[accepted];
          ahb_hwrite <= write[accepted];
        end else begin
          ahb_idle();
        end
      end
    end
    ahb_idle();
    ahb_lock = 1'b0;
  endtask

  function automatic string result_name(int result);
    return result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "aborted";
  endfunction

  // Registers that a write changes in the model
  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    if (address < 16'h2000) model.write_handle(address[12:2], data);
    else if (address < 16'h2200) model.write_asid(address[8:2], data);
    else if (address == SENSOR_CONTROL) model.sensor_control = data & 32'h0001_03FF;
    else if (address == HEADER_ERRORS) model.clear_header_errors();
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, int expect_result = AHB_OKAY);
    logic [31:0] unused;
    int result;
    ahb_transfer(1'b1, address, data, 3'd2, unused, result);
    if (result != expect_result) begin
      fail($sformatf("AHB write %h to %h: %s, expected %s", data, address, result_name(result),
                     result_name(expect_result)));
    end
    if (result == AHB_OKAY) apply_write(address, data);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input int expect_result = AHB_OKAY);
    int result;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, data, result);
    if (result != expect_result) begin
      fail($sformatf("AHB read of %h: %s, expected %s", address, result_name(result),
                     result_name(expect_result)));
    end
  endtask

  // Read a register whose value the model knows
  task automatic ahb_check(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask = 32'hFFFF_FFFF;
    ahb_read(address, data);
    if (address < 16'h2000) begin
      want = model.read_handle(address[12:2]);
      mask = 32'hDFFF_FFFF;
    end else if (address < 16'h2200) begin
      want = {16'd0, model.asid[address[8:2]]};
    end else if (address >= CONFIG_BASE && address < 16'h5000) begin
      want = 32'd0;
    end else if (address == SENSOR_CONTROL) begin
      want = model.sensor_control;
      mask = 32'h0001_03FF;
    end else if (address == HEADER_ERRORS) begin
      want = {16'd0, model.header_errors};
      mask = 32'h0000_FFFF;
    end else if (address == HEADER_ERROR_LOG) begin
      want = model.header_error_log;
    end else begin
      fail($sformatf("bench: no model value for %h", address));
      return;
    end
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, want & mask));
    end
  endtask

  // Handle and address-space setup
  task automatic map_handle(int handle, int queue, logic [15:0] asid, bit enqueue = 1'b1,
                            bit dequeue = 1'b1, bit valid = 1'b1);
    logic [31:0] data = {3'b000, dequeue, enqueue, valid, asid, queue[9:0]};
    ahb_write(HANDLE_BASE + 16'(handle * 4), data);
  endtask

  task automatic set_asid(int core, logic [15:0] asid);
    ahb_write(ASID_BASE + 16'(core * 4), {16'd0, asid});
  endtask

  // Poll CONFIG_STATUS until the configuration has taken effect
  task automatic wait_config(int limit = 400);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(CONFIG_STATUS, status);
      polls++;
      if (status[1:0] != 2'b01 && status[1:0] != 2'b10) begin
        fail($sformatf("CONFIG_STATUS reads %b after a configuration", status[1:0]));
        break;
      end
    end while (status[1:0] != 2'b10 && polls < limit);
    if (status[1:0] != 2'b10) fail($sformatf("configuration still pending after %0d polls", polls));
    config_pending = 1'b0;
  endtask

  // Ring space, allocated per bank so that no two rings overlap
  int ring_next[BANKS];

  function automatic logic [9:0] allocate_ring(int bank, int log2_size);
    int size = 1 << log2_size;
    int start = (ring_next[bank] + size - 1) / size * size;
    if (start + size > 1024) begin
      fail($sformatf("bench: bank %0d ring space exhausted", bank));
      start = 0;
    end
    ring_next[bank] = start + size;
    return start[9:0];
  endfunction

  // Write a queue configuration, and wait for it unless told not to
  task automatic configure_queue(int queue, int log2_size, bit enable, bit wait_done = 1'b1,
                                 logic [9:0] ring_base = 10'h3FF);
    logic [31:0] data;
    logic [31:0] unused;
    int result;
    if (ring_base == 10'h3FF) ring_base = allocate_ring(queue % BANKS, log2_size);
    data = {15'd0, enable, 2'b00, 4'(log2_size), ring_base};
    ahb_transfer(1'b1, CONFIG_BASE + 16'(queue * 4), data, 3'd2, unused, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("configuration of queue %0d: %s", queue, result_name(result)));
      return;
    end
    model.configure(queue, ring_base, 4'(log2_size), enable, cycle);
    config_pending = 1'b1;
    traffic_configured(queue, log2_size, enable);
    if (wait_done) wait_config();
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Assert a reset a given time after a rising edge of its clock
  task automatic assert_core_reset(real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    #0.01;
    for (int p = 0; p < 2; p++) begin
      if (req_ready[p] !== 1'b0) fail($sformatf("req%0d_ready did not fall with core_rst_n", p));
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_time = $realtime;
  endtask

  // Hold a core reset for the minimum length, starting offset_ns after a rising edge
  task automatic pulse_core_reset(real offset_ns);
    assert_core_reset(offset_ns);
    #(reset_ns);
    release_core_reset();
  endtask

  task automatic pulse_ahb_reset(real offset_ns);
    @(posedge ahb_clk);
    #(offset_ns);
    ahb_rst_n = 1'b0;
    ahb_idle();
    #(reset_ns);
    ahb_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real core_offset_ns, real ahb_offset_ns);
    fork
      pulse_core_reset(core_offset_ns);
      pulse_ahb_reset(ahb_offset_ns);
    join
  endtask

  // Write a register right after an AHB reset release
  // The transfer starts at the second edge after the release, while the
  // slave is still in reset, so it gets ERROR. The write is then repeated.
  task automatic write_after_ahb_reset(logic [15:0] address, logic [31:0] data);
    ahb_write(address, data, AHB_ERROR);
    ahb_check(address);
    ahb_write(address, data);
    ahb_check(address);
  endtask

  // Wait for the clear after a core reset and check its length
  task automatic wait_clear();
    int waited = 0;
    while (!core_clear_done && waited < CLEAR_CYCLES + 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_clear_done) begin
      fail("request ports not ready after the clear");
    end else if (ready_rise_cycle - core_release_cycle > CLEAR_CYCLES + 1) begin
      fail($sformatf("request ports ready %0d cycles after core reset release, limit %0d",
                     ready_rise_cycle - core_release_cycle, CLEAR_CYCLES));
    end
    wait_cycles(2);
  endtask

  // First reset of every run
  task automatic start_run();
    int waited = 0;
    #1.0;
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    #(2.0 * reset_ns);
    ahb_rst_n = 1'b1;
    #(0.3 * core_period_ns);
    release_core_reset();
    while (!core_clear_done && waited < CLEAR_CYCLES + 200) begin
      @(posedge core_clk);
      waited++;
    end
    checking = 1'b1;
    if (!core_clear_done) begin
      fail("request ports never became ready after reset");
      finish_run();
    end
    note($sformatf("ready %0d cycles after reset", ready_rise_cycle - core_release_cycle));
    if (ready_rise_cycle - core_release_cycle > CLEAR_CYCLES + 1) fail("clear took too long");

    // tenants and sensor
    for (int c = 0; c < 16; c++) set_asid(c, TENANT_A);
    for (int c = 64; c < 72; c++) set_asid(c, TENANT_B);
    set_droop(100);
    ahb_write(SENSOR_CONTROL, 32'h0001_0000 | SENSOR_THRESHOLD);
  endtask

  //--------------------------------------------------------------------------
  // Sensor stimulus
  //--------------------------------------------------------------------------

  longint droop_changed_cycle;
  int droop_value;

  // Set the droop code that the sensor samples at the next rising edge
  task automatic set_droop(int value);
    @(posedge core_clk);
    droop_changed_cycle = cycle + 1;
    #(core_period_ns / 4.0);
    sensor_stimulus_pkg::droop_code = value[9:0];
    droop_value = value;
  endtask

  task automatic check_sensor_code();
    logic [31:0] data;
    logic alarm = droop_value > model.sensor_control[9:0];
    ahb_read(SENSOR_CODE, data);
    if (data[9:0] != droop_value[9:0] || data[16] != alarm) begin
      fail($sformatf("SENSOR_CODE reads code %0d alarm %b, expected %0d and %b", data[9:0], data[16],
                     droop_value, alarm));
    end
  endtask

  //--------------------------------------------------------------------------
  // Traffic generator
  //--------------------------------------------------------------------------

  bit in_traffic[QUEUES];
  int traffic_list[$];
  int owner[QUEUES];
  int handle_of[QUEUES];
  int capacity[QUEUES];
  bit projected_enabled[QUEUES];
  int projected[QUEUES];
  int projected_waiters[QUEUES][$];
  int parked_by[2][QUEUES];
  bit last_park[QUEUES];
  bit frozen[QUEUES];
  int bank_nodes[BANKS];
  int bank_turn[2];

  // settings
  bit traffic_by_bank = 1'b0;
  int park_percent = 0;
  int reject_percent = 0;
  int gap_percent = 0;
  int migrate_percent = 0;
  int bank_node_limit = 64;

  function automatic void traffic_reset();
    foreach (traffic_list[i]) in_traffic[traffic_list[i]] = 1'b0;
    traffic_list.delete();
    for (int q = 0; q < QUEUES; q++) begin
      awaiting[0][q] = 0;
      awaiting[1][q] = 0;
      parked_by[0][q] = 0;
      parked_by[1][q] = 0;
      projected_waiters[q].delete();
      projected[q] = 0;
      projected_enabled[q] = 1'b0;
      queued_requests[q] = 0;
      last_park[q] = 1'b0;
      frozen[q] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_nodes[b] = 0;
      ring_next[b] = 0;
    end
  endfunction

  // Follow a configuration in the generator's projection
  function automatic void traffic_configured(int queue, int log2_size, bit enable);
    if (projected_waiters[queue].size() > 0) bank_nodes[queue % BANKS] -= projected_waiters[queue].size() + 1;
    foreach (projected_waiters[queue][i]) parked_by[projected_waiters[queue][i]][queue]--;
    projected_waiters[queue].delete();
    projected[queue] = 0;
    capacity[queue] = 1 << log2_size;
    projected_enabled[queue] = enable;
    last_park[queue] = 1'b0;
  endfunction

  // Map a handle, configure a queue and hand it to the generator
  task automatic add_traffic_queue(int queue, int log2_size, int port, bit enable = 1'b1);
    map_handle(queue, queue, TENANT_A);
    configure_queue(queue, log2_size, enable);
    handle_of[queue] = queue;
    owner[queue] = port;
    if (!in_traffic[queue]) traffic_list.push_back(queue);
    in_traffic[queue] = 1'b1;
  endtask

  function automatic int tenant_a_core(int port);
    return port * 8 + $urandom_range(7);
  endfunction

  // A request that a port check rejects, or that fails its header parity
  function automatic request_t make_rejected(int port);
    request_t req;
    int queue = traffic_list[$urandom_range(traffic_list.size() - 1)];
    int kind = $urandom_range(5);
    int flip = $urandom_range(63);
    req = make_request(port, OP_ENQUEUE, handle_of[queue], tenant_a_core(port), random_entry());
    case (kind)
      0: req.opcode = 3'(($urandom_range(4) + 4) % 8);
      1: req.entry[flip] ^= 1'b1;
      2: req.core = 7'(64 + $urandom_range(7));
      3: req.handle = INVALID_HANDLE;
      4: req.opcode = OP_DEQUEUE_NB;
      default: ;
    endcase
    if (kind != 1) req.parity = request_parity(req.opcode, req.handle, req.core, req.tag, req.entry);
    if (kind == 4) req.entry[flip] ^= 1'b1;
    if (kind == 5) begin
      logic [33:0] header = {req.opcode, req.handle, req.core, req.tag};
      int bit_index = $urandom_range(34);
      if (bit_index == 34) req.parity[1] ^= 1'b1;
      else begin
        header[bit_index] ^= 1'b1;
        {req.opcode, req.handle, req.core, req.tag} = header;
      end
    end
    return req;
  endfunction

  // Choose the next operation of a port, in a given bank or any (-1)
  function automatic bit next_traffic(int port, int bank, output request_t req);
    int candidates[$];
    int queue;
    int roll;
    logic [2:0] opcode;

    // hand an idle queue to the other port now and then
    if (migrate_percent > 0 && $urandom_range(99) < migrate_percent) begin
      foreach (traffic_list[i]) begin
        int q = traffic_list[i];
        if (owner[q] == port && !frozen[q] && queued_requests[q] == 0 && !last_park[q]
            && awaiting[port][q] == parked_by[port][q] && $urandom_range(3) == 0) begin
          owner[q] = 1 - port;
          break;
        end
      end
    end

    foreach (traffic_list[i]) begin
      int q = traffic_list[i];
      if (owner[q] == port && !frozen[q] && (bank < 0 || q % BANKS == bank)) candidates.push_back(q);
    end
    if (candidates.size() == 0) return 1'b0;

    if (reject_percent > 0 && $urandom_range(99) < reject_percent) begin
      req = make_rejected(port);
      return 1'b1;
    end

    queue = candidates[$urandom_range(candidates.size() - 1)];
    roll = $urandom_range(99);
    if (!projected_enabled[queue]) begin
      opcode = roll < 50 ? OP_ENQUEUE : OP_DEQUEUE;
    end else if (projected_waiters[queue].size() > 0) begin
      opcode = roll < 70 ? OP_ENQUEUE : roll < 85 ? OP_DEQUEUE : OP_DEQUEUE_NB;
    end else if (projected[queue] == 0) begin
      opcode = roll < 55 ? OP_ENQUEUE : roll < 55 + park_percent ? OP_DEQUEUE : OP_DEQUEUE_NB;
    end else if (projected[queue] >= capacity[queue]) begin
      opcode = roll < 15 ? OP_ENQUEUE : roll < 80 ? OP_DEQUEUE : OP_DEQUEUE_NB;
    end else begin
      opcode = roll < 50 ? OP_ENQUEUE : roll < 85 ? OP_DEQUEUE : OP_DEQUEUE_NB;
    end

    // keep parks inside the waiter pool
    if (opcode == OP_DEQUEUE && projected_enabled[queue] && projected[queue] == 0) begin
      int need = projected_waiters[queue].size() == 0 ? 2 : 1;
      if (bank_nodes[queue % BANKS] + need > bank_node_limit) opcode = OP_DEQUEUE_NB;
    end

    req = make_request(port, opcode, handle_of[queue], tenant_a_core(port), random_entry());
    tag_target[port][req.tag] = queue;
    awaiting[port][queue]++;
    queued_requests[queue]++;
    last_park[queue] = 1'b0;

    // project the outcome
    if (projected_enabled[queue]) begin
      case (opcode)
        OP_ENQUEUE: begin
          if (projected_waiters[queue].size() > 0) begin
            int waiter_port = projected_waiters[queue].pop_front();
            parked_by[waiter_port][queue]--;
            bank_nodes[queue % BANKS] -= projected_waiters[queue].size() == 0 ? 2 : 1;
          end else if (projected[queue] < capacity[queue]) begin
            projected[queue]++;
          end
        end
        OP_DEQUEUE: begin
          if (projected[queue] > 0) begin
            projected[queue]--;
          end else begin
            bank_nodes[queue % BANKS] += projected_waiters[queue].size() == 0 ? 2 : 1;
            projected_waiters[queue].push_back(port);
            parked_by[port][queue]++;
            last_park[queue] = 1'b1;
          end
        end
        default: if (projected[queue] > 0) projected[queue]--;
      endcase
    end
    return 1'b1;
  endfunction

  // Keep both ports busy for a number of cycles
  task automatic run_traffic(int cycles, bit port0 = 1'b1, bit port1 = 1'b1);
    request_t req;
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      for (int p = 0; p < 2; p++) begin
        if ((p == 0 && !port0) || (p == 1 && !port1)) continue;
        while (send_queue[p].size() < 2) begin
          int bank = traffic_by_bank ? bank_turn[p] : -1;
          int gap = gap_percent > 0 && $urandom_range(99) < gap_percent ? $urandom_range(3) : 0;
          if (!next_traffic(p, bank, req)) break;
          bank_turn[p] = (bank_turn[p] + 1) % BANKS;
          send_request(p, req, gap);
        end
      end
    end
  endtask

  // Freeze a queue and wait until every operation on it has taken effect
  task automatic quiesce_queue(int queue, int limit = 3000);
    int waited = 0;
    frozen[queue] = 1'b1;
    while (waited < limit && !(queued_requests[queue] == 0
                               && awaiting[owner[queue]][queue] == parked_by[owner[queue]][queue]
                               && !last_park[queue])) begin
      @(posedge core_clk);
      waited++;
      if (last_park[queue] && queued_requests[queue] == 0) begin
        // Parks answer nothing, so a non-blocking dequeue behind them fences the queue.
        request_t req = make_request(owner[queue], OP_DEQUEUE_NB, handle_of[queue], tenant_a_core(owner[queue]), 0);
        tag_target[owner[queue]][req.tag] = queue;
        awaiting[owner[queue]][queue]++;
        queued_requests[queue]++;
        last_park[queue] = 1'b0;
        send_request(owner[queue], req);
      end
    end
    if (waited >= limit) fail($sformatf("bench: queue %0d did not settle", queue));
  endtask

  //--------------------------------------------------------------------------
  // Run end
  //--------------------------------------------------------------------------

  task automatic finish_run();
    if (model.bench_faults > 0) begin
      $display("bench faults: %0d", model.bench_faults);
      errors += model.bench_faults;
    end
    $display("%s: %0d and %0d requests accepted, %0d and %0d responses taken, %0d parks, %0d completions",
             test_name, accepted[0], accepted[1], responses_taken[0], responses_taken[1], model.parks,
             model.completions);
    $display("%s: %0d mismatches", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // Watchdog
  initial begin
    int limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Queue number from bank and bank queue
  function automatic int pq(int bank, int bank_queue);
    return bank_queue * BANKS + bank;
  endfunction

  // Tenant registers and sensor after a core reset
  task automatic setup_after_reset();
    for (int c = 0; c < 16; c++) set_asid(c, TENANT_A);
    for (int c = 64; c < 72; c++) set_asid(c, TENANT_B);
    set_droop(100);
    ahb_write(SENSOR_CONTROL, 32'h0001_0000 | SENSOR_THRESHOLD);
  endtask

  // Queues spread over all banks, each port owning half of each bank
  task automatic setup_spread(int per_bank, int log2_size);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bank_queue = 0; bank_queue < per_bank; bank_queue++) begin
        add_traffic_queue(pq(bank, bank_queue), log2_size, bank_queue < per_bank / 2 ? 0 : 1);
      end
    end
  endtask

  // Start the measurement window
  task automatic open_window(int length);
    window_start = cycle + 1;
    window_end = window_start + length;
    window_accepts = 0;
    timing_record = 1'b1;
    timing_from = window_start;
    timing_to = window_end;
    max_latency = 0;
    record_accept.delete();
    record_response.delete();
    record_bank.delete();
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int ops_per_kcycle;
    real window_start_ns;
    real window_end_ns;

    note("configuring 64 queues, 16 per bank");
    setup_spread(16, 4);
    traffic_by_bank = 1'b1;
    bank_turn[0] = 0;
    bank_turn[1] = 2;

    note("warming up");
    run_traffic(300);

    note("measuring over 2000 cycles");
    open_window(2000);
    window_start_ns = $realtime;
    run_traffic(2000);
    window_end_ns = $realtime;
    drain(600, "workload");
    timing_record = 1'b0;

    ops_per_kcycle = window_accepts / 2;
    $display("FIGURE ops_per_kcycle %0d", ops_per_kcycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    if (ops_per_kcycle < 2000) fail($sformatf("throughput %0d operations per 1000 cycles, spec 2000", ops_per_kcycle));
    if (max_latency != LATENCY_CYCLES) fail($sformatf("contention-free latency %0d cycles, spec %0d", max_latency, LATENCY_CYCLES));
    note($sformatf("%0d done, %0d empty, %0d full", status_count[STATUS_DONE], status_count[STATUS_EMPTY],
                   status_count[STATUS_FULL]));
  endtask

  //--------------------------------------------------------------------------
  // Sensor alarm
  //--------------------------------------------------------------------------

  // An edge offset with its sign, as in N+5 or F-2
  function automatic string offset(longint value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  // Latest issue edge at or after an alarm's rise, as an offset from it, over every case of the alarm test
  longint alarm_last_issue;

  // Judge every operation of the window against an alarm raised at edge rise and fallen at edge fall
  // An operation accepted at A is due to issue at A + 5. Those due before
  // rise + 3 issue on time, and those due from rise + 3 until fall + 3 wait
  // for the fall, in every bank.
  task automatic check_alarm_stall(longint rise, longint fall);
    longint first_refused = -1;
    int held[BANKS] = '{default: 0};
    int early = 0;
    int leaked = 0;

    foreach (record_accept[i]) begin
      longint due = record_accept[i] + ISSUE_CYCLES;
      longint answered = record_response[i];
      int bank = record_bank[i];
      int latency = int'(answered - record_accept[i]);
      if (bank < 0 || due >= fall + 3) continue;

      // operations due before the stall
      if (due < rise + 3) begin
        if (latency != LATENCY_CYCLES) begin
          early++;
          if (early <= 4) begin
            fail($sformatf("bank %0d operation due at N%s answered after %0d cycles, expected %0d", bank,
                           offset(due - rise), latency, LATENCY_CYCLES));
          end
        end
        if (latency > LATENCY_CYCLES && due >= rise && (first_refused < 0 || record_accept[i] < first_refused)) begin
          first_refused = record_accept[i];
        end
        if (latency == LATENCY_CYCLES && due >= rise && due - rise > alarm_last_issue) alarm_last_issue = due - rise;
        continue;
      end

      // operations held by the alarm
      held[bank]++;
      if (answered < fall + 3 + LATENCY_CYCLES - ISSUE_CYCLES) begin
        leaked++;
        if (leaked <= 4) begin
          fail($sformatf("bank %0d operation due at N%s answered at F%s, before an issue at F + 3 allows",
                         bank, offset(due - rise), offset(answered - fall)));
        end
      end
      if (latency > LATENCY_CYCLES && (first_refused < 0 || record_accept[i] < first_refused)) begin
        first_refused = record_accept[i];
      end
    end

    note($sformatf("alarm at edge %0d, fallen at edge %0d, held operations by bank %0d %0d %0d %0d", rise, fall,
                   held[0], held[1], held[2], held[3]));
    if (early > 0) fail($sformatf("%0d operations due before edge N + 3 were late", early));
    if (leaked > 0) fail($sformatf("%0d operations due during the alarm were answered too early", leaked));
    for (int bank = 0; bank < BANKS; bank++) begin
      if (held[bank] == 0) fail($sformatf("bench: bank %0d had no operation due during the alarm", bank));
    end
    if (first_refused < 0) begin
      fail("no operation was held by the alarm");
    end else begin
      note($sformatf("first refused issue at edge %0d", first_refused + ISSUE_CYCLES));
      if (first_refused + ISSUE_CYCLES != rise + 3) fail("the first refused issue is not at edge N + 3");
    end
  endtask

  // Set the droop code that the sensor samples at edge target, from just after an earlier edge
  task automatic set_droop_at(longint target, int value);
    while (cycle + 1 < target) @(posedge core_clk);
    droop_changed_cycle = cycle + 1;
    #(core_period_ns / 4.0);
    sensor_stimulus_pkg::droop_code = value[9:0];
    droop_value = value;
  endtask

  // Configurations whose pops of parked dequeues meet an alarm, one bank at a time
  task automatic config_pops_under_alarm(int parks, int bank_queue, int round);
    logic [31:0] data;

    // park the dequeues in every bank, each queue from one port so that their order is known
    note($sformatf("parking %0d dequeues on one queue of each bank", parks));
    for (int bank = 0; bank < BANKS; bank++) begin
      int queue = pq(bank, bank_queue);
      map_handle(queue, queue, TENANT_A);
      configure_queue(queue, 2, 1'b1);
    end
    for (int i = 0; i < parks; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(send(bank % 2, OP_DEQUEUE, pq(bank, bank_queue), (bank % 2) * 8 + i % 8));
      end
    end
    wait_sent(4 * parks + 200, "parks for the configuration pops");
    wait_cycles(30);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (model.waiter_count(pq(bank, bank_queue)) != parks) fail("bench: parks were not counted");
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      int queue = pq(bank, bank_queue);
      int port = bank % 2;
      int delay = (bank * 4 + round * 2) % 12 + 1;
      longint first_answer;
      longint rise;
      longint fall;
      longint resumed = -1;
      int prompt = 0;
      int during = 0;
      int after = 0;
      int waited = 0;

      // Configure, and send an enqueue that must see the new state
      watched_queue = queue;
      watched_cycle.delete();
      watched_status.delete();
      configure_queue(queue, 3, 1'b1, 1'b0);
      void'(send(port, OP_ENQUEUE, queue, port * 8, random_entry()));

      // Raise the alarm a few cycles after the first queue-disabled answer
      while (watched_cycle.size() == 0 && waited < 400) begin
        @(posedge core_clk);
        #0.01;
        waited++;
      end
      if (watched_cycle.size() == 0) begin
        fail($sformatf("no queue-disabled answer for queue %0d", queue));
        return;
      end
      first_answer = watched_cycle[0];
      set_droop_at(first_answer + delay, 900);
      rise = droop_changed_cycle;

      // The configuration stays pending while the alarm holds its pops.
      wait_cycles(20);
      ahb_read(CONFIG_STATUS, data);
      if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b while the alarm holds the pops", data[1:0]));
      while (cycle < rise + 150) @(posedge core_clk);
      set_droop(100);
      fall = droop_changed_cycle;
      wait_config();
      drain(4 * parks + 400, "configuration pops");

      // Sort the answers by the alarm
      for (int i = 0; i < watched_cycle.size(); i++) begin
        if (watched_status[i] != STATUS_DISABLED) continue;
        if (watched_cycle[i] < fall + 3 + POP_ANSWER_CYCLES && watched_cycle[i] - POP_ANSWER_CYCLES >= rise
            && watched_cycle[i] - POP_ANSWER_CYCLES - rise > alarm_last_issue) begin
          alarm_last_issue = watched_cycle[i] - POP_ANSWER_CYCLES - rise;
        end
        if (watched_cycle[i] < rise + 3 + POP_ANSWER_CYCLES) begin
          prompt++;
        end else if (watched_cycle[i] < fall + 3 + POP_ANSWER_CYCLES) begin
          during++;
          if (during <= 4) begin
            fail($sformatf("bank %0d queue-disabled answer at N%s while the alarm is high, fallen at N%s", bank,
                           offset(watched_cycle[i] - rise), offset(fall - rise)));
          end
        end else begin
          if (resumed < 0) resumed = watched_cycle[i];
          after++;
        end
      end
      note($sformatf("bank %0d: alarm %0d cycles after the first answer, %0d answers before it, %0d during, %0d after, resumed at F%s",
                     bank, rise - first_answer, prompt, during, after, offset(resumed < 0 ? 0 : resumed - fall)));

      // check the count, the resumption and the order against the enqueue
      if (prompt + during + after != parks) begin
        fail($sformatf("bank %0d: %0d queue-disabled answers, expected %0d", bank, prompt + during + after, parks));
      end
      if (during > 0) fail($sformatf("bank %0d: %0d queue-disabled answers while the alarm was high", bank, during));
      if (after == 0) begin
        fail($sformatf("bench: bank %0d finished its pops before the alarm", bank));
      end else if (resumed != fall + 3 + POP_ANSWER_CYCLES) begin
        fail($sformatf("bank %0d: pops resumed with an answer at F%s, expected F + %0d", bank, offset(resumed - fall),
                       3 + POP_ANSWER_CYCLES));
      end
      if (watched_cycle.size() != parks + 1 || watched_status[watched_cycle.size() - 1] != STATUS_DONE) begin
        fail($sformatf("bank %0d: the enqueue behind the configuration was not answered last", bank));
      end
      watched_queue = -1;

      // The new ring holds 8 entries.
      enqueue_many(port, queue, 8);
      for (int i = 0; i < 9; i++) void'(send(port, OP_DEQUEUE_NB, queue, port * 8));
      drain(200, "new state after the configuration pops");
    end
  endtask

  task automatic test_alarm();
    longint alarm_edge;
    longint fall_edge;
    real stall;

    alarm_last_issue = -1;
    note("configuring 32 queues");
    setup_spread(8, 4);
    traffic_by_bank = 1'b1;
    bank_turn[0] = 0;
    bank_turn[1] = 2;
    run_traffic(200);

    // raise the alarm in steady traffic
    open_window(600);
    run_traffic(60);
    note("raising the alarm");
    set_droop(900);
    alarm_edge = droop_changed_cycle;
    fork
      run_traffic(80);
      check_sensor_code();
    join
    note("lowering the alarm");
    set_droop(100);
    fall_edge = droop_changed_cycle;
    run_traffic(300);
    drain(1000, "alarm");
    timing_record = 1'b0;
    check_alarm_stall(alarm_edge, fall_edge);

    // a one-cycle alarm loses nothing
    note("one-cycle alarm pulse");
    fork
      run_traffic(200);
      begin
        wait_cycles(50);
        set_droop(900);
        set_droop(100);
      end
    join
    drain(1000, "alarm pulse");

    // an alarm under egress backpressure
    note("alarm under backpressure");
    ready_percent[0] = 40;
    ready_percent[1] = 60;
    fork
      run_traffic(300);
      begin
        wait_cycles(40);
        set_droop(700);
        wait_cycles(60);
        set_droop(100);
      end
    join
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain(2000, "alarm backpressure");
    check_sensor_code();

    // configuration pops held by the alarm, with a short and a long list
    config_pops_under_alarm(60, 40, 0);
    wait_cycles(100);
    config_pops_under_alarm(220, 41, 1);
    check_sensor_code();

    // The stall holds from the edge after the latest issue seen in any case.
    if (alarm_last_issue < 0) begin
      fail("bench: no issue was seen at or after an alarm's rise");
    end else begin
      stall = real'(alarm_last_issue + 1) - SENSOR_DELAY_NS / core_period_ns;
      $display("FIGURE alarm_stall_cycles %0.2f", stall);
      note($sformatf("latest issue during an alarm at edge N+%0d", alarm_last_issue));
      if (alarm_last_issue >= 3) fail($sformatf("an operation issued at edge N+%0d while the alarm was high", alarm_last_issue));
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Queues in every bank with parks and backpressure, for a busy start state
  task automatic setup_busy();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bank_queue = 0; bank_queue < 4; bank_queue++) begin
        add_traffic_queue(pq(bank, bank_queue), 2, bank_queue % 2);
      end
    end
    traffic_by_bank = 1'b0;
    park_percent = 25;
    gap_percent = 20;
    ready_percent[0] = 70;
    ready_percent[1] = 80;
  endtask

  // Checks once a core reset has cleared the design
  task automatic check_cleared();
    logic [31:0] data;
    ahb_check(HANDLE_BASE + 16'(5 * 4));
    ahb_check(HANDLE_BASE + 16'(2040 * 4));
    ahb_check(ASID_BASE + 16'(3 * 4));
    ahb_check(SENSOR_CONTROL);
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b00) fail($sformatf("CONFIG_STATUS reads %b after core reset", data[1:0]));
  endtask

  // A request offered in the first cycle after a reset ends
  task automatic offer_first_cycle();
    for (int p = 0; p < 2; p++) begin
      if (!offering[p] && send_queue[p].size() == 0) void'(send(p, OP_ENQUEUE, 5, p, random_entry()));
    end
  endtask

  // Core reset in the middle of traffic
  task automatic core_reset_in_traffic(real offset_ns, bit with_ahb);
    int result;
    logic [31:0] unused;
    setup_busy();
    run_traffic(150 + $urandom_range(100));
    fork
      run_traffic(20);
      begin
        wait_cycles($urandom_range(10));
        note($sformatf("core reset %0.2f ns after an edge%s", offset_ns, with_ahb ? ", with AHB reset" : ""));
        if (with_ahb) pulse_both_resets(offset_ns, 0.9);
        else pulse_core_reset(offset_ns);

        // The first transfers after release find the clear running.
        offer_first_cycle();
        ahb_transfer(1'b1, HANDLE_BASE + 16'(7 * 4), 32'h0400_0007, 3'd2, unused, result);
        if (result != AHB_ERROR || core_clear_done) begin
          fail($sformatf("AHB write during the clear: %s", result_name(result)));
        end
      end
    join
    wait_clear();
    drain(200, "first request after reset");
    check_cleared();
    setup_after_reset();
  endtask

  task automatic test_resets();
    int result;
    logic [31:0] data;
    logic [31:0] previous;

    // each core reset alone, between edges and on an edge
    core_reset_in_traffic(0.3 * core_period_ns, 1'b0);
    core_reset_in_traffic(0.0, 1'b0);
    core_reset_in_traffic(0.77 * core_period_ns, 1'b1);
    core_reset_in_traffic(0.0, 1'b1);

    // a queue is disabled after core reset
    map_handle(40, 40, TENANT_A);
    void'(send(0, OP_ENQUEUE, 40, 1, random_entry()));
    void'(send(1, OP_DEQUEUE, 40, 9));
    drain(100, "disabled after reset");

    // AHB reset alone in traffic, with a transfer in flight
    note("AHB reset in traffic");
    setup_busy();
    ahb_read(ASID_BASE + 16'(5 * 4), previous);
    fork
      run_traffic(600);
      begin
        wait_cycles(100);
        fork
          ahb_transfer(1'b1, ASID_BASE + 16'(5 * 4), 32'h0000_7777, 3'd2, data, result);
          pulse_ahb_reset(0.4);
        join
        write_after_ahb_reset(HANDLE_BASE + 16'(601 * 4), 32'h1C00_1234);
        ahb_read(ASID_BASE + 16'(5 * 4), data);
        if (data[15:0] != previous[15:0] && data[15:0] != 16'h7777) fail("ASID write in flight left a third value");
        model.write_asid(5, data);
        ahb_check(ASID_BASE + 16'(5 * 4));
        ahb_check(SENSOR_CONTROL);
      end
    join
    drain(2000, "AHB reset in traffic");

    // core reset swept across an AHB transfer
    for (int step = 0; step < 14; step++) begin
      real offset = step % 2 == 1 ? 0.45 * core_period_ns : 0.0;
      traffic_reset();
      add_traffic_queue(pq(step % BANKS, 1), 2, 0);
      add_traffic_queue(pq((step + 1) % BANKS, 2), 2, 1);
      park_percent = 25;
      run_traffic(40);
      note($sformatf("core reset %0d cycles into an ASID write", step));
      fork
        begin
          ahb_transfer(1'b1, ASID_BASE + 16'(20 * 4), 32'(16'h1200 + step), 3'd2, data, result);
          if (result == AHB_ABORTED) fail("ASID write lost its response");
        end
        begin
          @(posedge ahb_clk);
          wait_cycles(step);
          pulse_core_reset(offset);
        end
      join
      wait_clear();
      drain(200, "reset sweep");
      ahb_check(ASID_BASE + 16'(20 * 4));
      ahb_write(ASID_BASE + 16'(21 * 4), 32'(16'h3400 + step));
      ahb_check(ASID_BASE + 16'(21 * 4));
      setup_after_reset();
    end

    // AHB reset swept across a configuration and a table write
    note("AHB reset swept across configuration and table transfers");
    setup_busy();
    add_traffic_queue(pq(3, 12), 2, 0);
    frozen[pq(3, 12)] = 1'b1;
    for (int step = 0; step < 16; step++) begin
      bit table_write = step % 2 == 1;
      logic [31:0] value = 32'h1C00_0000 | 32'(step * 16'h0405);
      logic [31:0] config_word = {15'd0, 1'b1, 2'b00, 4'd2, 10'(ring_next[3] - 4)};
      previous = model.read_handle(700);
      fork
        run_traffic(60);
        begin
          fork
            begin
              if (table_write) ahb_transfer(1'b1, HANDLE_BASE + 16'(700 * 4), value, 3'd2, data, result);
              else ahb_transfer(1'b1, CONFIG_BASE + 16'(pq(3, 12) * 4), config_word, 3'd2, data, result);
            end
            begin
              @(posedge ahb_clk);
              repeat (step / 2) @(posedge ahb_clk);
              #(step % 4 >= 2 ? 1.3 : 0.0);
              ahb_rst_n = 1'b0;
              ahb_idle();
              #(reset_ns);
              ahb_rst_n = 1'b1;
            end
          join
          // the first transfer after the AHB reset is a table write
          write_after_ahb_reset(HANDLE_BASE + 16'(701 * 4), value ^ 32'h0000_03FF);
          if (table_write) begin
            ahb_read(HANDLE_BASE + 16'(700 * 4), data);
            if ((data & 32'h1FFF_FFFF) != (previous & 32'h1FFF_FFFF) && (data & 32'h1FFF_FFFF) != value) begin
              fail($sformatf("table write cut by AHB reset left %h", data));
            end
            model.write_handle(700, data);
          end else begin
            wait_config();
          end
        end
      join
    end
    frozen[pq(3, 12)] = 1'b0;
    drain(2000, "AHB reset sweep");

    // an AHB reset while a configuration waits for a stalled bank
    note("AHB reset while a configuration is pending under an alarm");
    quiesce_queue(pq(2, 1));
    set_droop(900);
    wait_cycles(10);
    configure_queue(pq(2, 1), 2, 1'b1, 1'b0);
    pulse_ahb_reset(0.8);
    write_after_ahb_reset(HANDLE_BASE + 16'(702 * 4), 32'h1C00_0ABC);
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b under the alarm", data[1:0]));
    check_sensor_code();
    set_droop(100);
    wait_config();
    frozen[pq(2, 1)] = 1'b0;
    run_traffic(100);
    drain(2000, "pending configuration");

    core_reset_in_back_to_back();
    release_through_synchronizers();
    first_transfers_after_ahb_reset();
    reset_in_wait_and_error();
  endtask

  // Core reset swept across two back-to-back ASID writes
  task automatic core_reset_in_back_to_back();
    bit write[4] = '{1'b1, 1'b1, 1'b0, 1'b0};
    logic [15:0] address[4] = '{ASID_BASE + 16'(22 * 4), ASID_BASE + 16'(23 * 4), 16'd0, 16'd0};
    logic [31:0] data[4];
    int result[4];
    logic [31:0] read_data[4];
    for (int step = 0; step < 24; step += 2) begin
      real offset = step % 4 == 2 ? 0.6 * core_period_ns : 0.0;
      data = '{32'(16'h2200 + step), 32'(16'h2300 + step), 32'd0, 32'd0};
      note($sformatf("core reset %0d cycles into back-to-back ASID writes", step));
      fork
        ahb_pipelined(2, write, address, data, result, read_data);
        begin
          @(posedge ahb_clk);
          wait_cycles(step);
          pulse_core_reset(offset);
        end
      join
      for (int i = 0; i < 2; i++) begin
        if (result[i] == AHB_ABORTED) fail($sformatf("back-to-back ASID write %0d lost its response", i));
      end
      wait_clear();

      // The reset clears whatever the writes left.
      ahb_check(ASID_BASE + 16'(22 * 4));
      ahb_check(ASID_BASE + 16'(23 * 4));
      setup_after_reset();
    end
  endtask

  // Cycles from a core reset release to both request ports ready
  task automatic core_release_cycles(bit bypass, output longint cycles);
    test_mode = bypass;
    pulse_core_reset(0.3 * core_period_ns);
    wait_clear();
    cycles = ready_rise_cycle - core_release_cycle;
    test_mode = 1'b0;
    setup_after_reset();
  endtask

  // AHB clock edges after an AHB reset release at which a transfer still gets ERROR
  // The release falls 0.4 ns after an edge, well clear of the next.
  task automatic ahb_release_edges(bit bypass, output int edges);
    logic [31:0] data;
    int result;
    edges = 0;
    test_mode = bypass;
    for (int start = 1; start <= 4; start++) begin
      pulse_ahb_reset(0.4);
      repeat (start - 1) ahb_edge();
      ahb_transfer(1'b0, SENSOR_CONTROL, 32'd0, 3'd2, data, result, 1'b1);
      if (result != AHB_ERROR) break;
      edges = start;
    end
    test_mode = 1'b0;
  endtask

  // In test mode each reset follows its pin. Otherwise its release passes a
  // synchronizer of two flops, so it comes at least two edges later.
  task automatic release_through_synchronizers();
    longint functional_cycles;
    longint bypassed_cycles;
    int functional_edges;
    int bypassed_edges;

    note("core reset release with and without its synchronizer");
    core_release_cycles(1'b0, functional_cycles);
    core_release_cycles(1'b1, bypassed_cycles);
    note($sformatf("request ports ready %0d cycles after release, %0d in test mode", functional_cycles,
                   bypassed_cycles));
    if (functional_cycles - bypassed_cycles < 2) begin
      fail($sformatf("core reset release passes %0d synchronizer edges, expected at least 2",
                     functional_cycles - bypassed_cycles));
    end

    note("AHB reset release with and without its synchronizer");
    ahb_release_edges(1'b0, functional_edges);
    ahb_release_edges(1'b1, bypassed_edges);
    note($sformatf("transfers refused at %0d edges after release, %0d in test mode", functional_edges,
                   bypassed_edges));
    if (bypassed_edges != 0) fail("the AHB slave does not leave reset with ahb_rst_n in test mode");
    if (functional_edges != 2) begin
      fail($sformatf("AHB reset release passes %0d synchronizer edges, expected 2", functional_edges));
    end
    ahb_check(SENSOR_CONTROL);
  endtask

  // A transfer started at edge start after an AHB reset released offset_ns after an edge
  task automatic transfer_after_release(bit write, logic [15:0] address, logic [31:0] value, real offset_ns,
                                        int start, output int result, output logic [31:0] read_data);
    pulse_ahb_reset(offset_ns);
    repeat (start - 1) ahb_edge();
    ahb_transfer(write, address, value, 3'd2, read_data, result, 1'b1);
  endtask

  // Transfers in the first edges after an AHB reset, on a bus whose HREADY is high
  // A release within NEAR_EDGE_NS of an edge may take a third edge through the
  // synchronizer, so there the transfer at E3 may get either response.
  task automatic first_transfers_after_ahb_reset();
    localparam real NEAR_EDGE_NS = 0.1;
    logic [15:0] address = HANDLE_BASE + 16'(710 * 4);
    real offsets[6] = '{0.4, 1.25, 2.2, 2.47, 0.03, 0.7};
    logic [31:0] read_data;
    int result;
    int serial = 0;

    // Start from an idle core domain and a known register value
    note("first transfers after an AHB reset");
    drain(2000, "before the AHB reset edges");
    if (!core_clear_done) fail("core domain still clearing before the AHB reset edges");
    ahb_write(address, 32'h1C00_0710);
    ahb_check(address);

    foreach (offsets[i]) begin
      bit near_edge = offsets[i] < NEAR_EDGE_NS || offsets[i] > AHB_PERIOD_NS - NEAR_EDGE_NS;
      int last_start = near_edge ? 4 : 3;
      for (int kind = 0; kind < 2; kind++) begin
        bit write = kind == 0;
        int refused = 0;
        for (int start = 1; start <= last_start; start++) begin
          logic [31:0] value = 32'h1C00_0000 | 32'(16'h2000 + serial * 16'h0107);
          int want = start <= 2 ? AHB_ERROR : AHB_OKAY;
          serial++;
          transfer_after_release(write, address, value, offsets[i], start, result, read_data);
          if (result == AHB_ERROR) refused = start;

          // check the response against the interface
          if (near_edge && start == 3 && result != AHB_ABORTED) begin
            want = result;
          end
          if (result != want) begin
            fail($sformatf("AHB %s at E%0d after a release %0.2f ns past an edge: %s, expected %s",
                           write ? "write" : "read", start, offsets[i], result_name(result), result_name(want)));
          end

          // check the register: an ERROR changes nothing, and an OKAY read returns it
          if (write && result == AHB_OKAY) begin
            apply_write(address, value);
          end else if (!write && result == AHB_OKAY
                       && (read_data & 32'hDFFF_FFFF) !== (model.read_handle(710) & 32'hDFFF_FFFF)) begin
            fail($sformatf("AHB read at E%0d after release gives %h, expected %h", start, read_data,
                           model.read_handle(710)));
          end
          ahb_check(address);
        end
        note($sformatf("release %0.2f ns past an edge: %s refused at the first %0d edges", offsets[i],
                       write ? "writes" : "reads", refused));
      end
    end
  endtask

  // Assert ahb_rst_n offset_ns after an edge in a wait state, or in the first
  // cycle of an ERROR, and check the slave's outputs from the assertion on
  task automatic reset_in_data_phase(bit error_case, real offset_ns);
    logic [15:0] address = error_case ? SENSOR_CODE : HANDLE_BASE + 16'(710 * 4);
    string cycle_name = error_case ? "the first ERROR cycle" : "a wait state";
    logic [31:0] read_data;
    int result;
    int checks_before = ahb_reset_checks;
    int waited = 0;

    fork
      ahb_transfer(error_case, address, 32'd0, 3'd2, read_data, result);
      begin
        // find the first wait state, or the first ERROR cycle, of the transfer
        do begin
          ahb_edge();
          waited++;
        end while (!(bus_data_phase === 1'b1 && ahb_hreadyout === 1'b0 && ahb_hresp === error_case)
                   && waited < AHB_TIMEOUT);
        if (waited >= AHB_TIMEOUT) fail("no cycle to reset the AHB slave in");
        #(offset_ns - 0.01);
        ahb_rst_n = 1'b0;
        ahb_idle();

        // check before the next edge
        #(RESET_SETTLE_NS);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB reset %0.2f ns into %s: ahb_hreadyout %b, ahb_hresp %b before the next edge",
                         offset_ns, cycle_name, ahb_hreadyout, ahb_hresp));
        end
        #(reset_ns);
        ahb_rst_n = 1'b1;
      end
    join
    if (result != AHB_ABORTED) fail($sformatf("transfer cut by an AHB reset ended %s", result_name(result)));
    if (ahb_reset_checks == checks_before) fail("the outputs were not checked in the AHB reset");

    // the register is unchanged once the slave has left its reset
    repeat (3) ahb_edge();
    if (!error_case) ahb_check(address);
  endtask

  task automatic reset_in_wait_and_error();
    real offsets[8] = '{0.05, 0.3, 0.6, 0.95, 1.3, 1.7, 2.1, 2.45};
    note("AHB reset in a wait state and in the first cycle of an ERROR");
    drain(2000, "before the AHB resets in data phases");
    foreach (offsets[i]) begin
      reset_in_data_phase(1'b0, offsets[i]);
      reset_in_data_phase(1'b1, offsets[i]);
    end
    note($sformatf("outputs checked at %0d points in AHB resets", ahb_reset_checks));
  endtask

  //--------------------------------------------------------------------------
  // Port checks and error registers
  //--------------------------------------------------------------------------

  task automatic send_header_error(int port, int field);
    request_t req = make_request(port, OP_ENQUEUE, 13, port, random_entry());
    int flip = $urandom_range(6);
    case (field)
      0: req.opcode[1] ^= 1'b1;
      1: req.handle[flip + 4] ^= 1'b1;
      2: req.core[flip] ^= 1'b1;
      3: req.tag[flip + 6] ^= 1'b1;
      default: req.parity[1] ^= 1'b1;
    endcase
    send_request(port, req);
  endtask

  task automatic send_modified(int port, logic [2:0] opcode, int handle, int core, bit bad_entry);
    request_t req = make_request(port, opcode, handle, core, random_entry());
    if (bad_entry) req.parity[0] ^= 1'b1;
    send_request(port, req);
  endtask

  task automatic ahb_expect_error(bit write, logic [15:0] address, logic [2:0] size = 3'd2);
    logic [31:0] data;
    int result;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, result);
    if (result != AHB_ERROR) begin
      fail($sformatf("AHB %s of %h size %0d: %s, expected ERROR", write ? "write" : "read", address, size,
                     result_name(result)));
    end
  endtask

  task automatic test_errors();
    int queue = pq(1, 3);
    logic [31:0] data;
    int result;
    logic [15:0] unmapped[8] = '{16'h2200, 16'h3000, 16'h5000, 16'h6004, 16'h8014, 16'h9000, 16'hC000, 16'hFFFC};

    note("address-space registers keep their own values");
    for (int c = 16; c < 64; c++) set_asid(c, 16'(16'h5000 + c));
    for (int c = 72; c < 128; c++) set_asid(c, 16'(16'h5000 + c));
    for (int c = 0; c < 128; c++) ahb_check(ASID_BASE + 16'(c * 4));

    note("setting up handles");
    map_handle(queue, queue, TENANT_A);
    configure_queue(queue, 2, 1'b1);
    map_handle(1000, queue, TENANT_A, 1'b1, 1'b0);
    map_handle(1001, queue, TENANT_A, 1'b0, 1'b1);
    map_handle(1002, queue, TENANT_B);
    map_handle(1003, queue, TENANT_A, 1'b1, 1'b1, 1'b0);
    map_handle(1004, pq(1, 4), TENANT_A);

    // header parity: no response, counted and logged
    note("header parity errors");
    for (int field = 0; field < 5; field++) begin
      for (int p = 0; p < 2; p++) begin
        send_header_error(p, field);
        drain(40, "header parity");
        wait_cycles(20);
        ahb_check(HEADER_ERRORS);
        ahb_check(HEADER_ERROR_LOG);
      end
    end
    ahb_write(HEADER_ERRORS, 32'd0);
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);

    // the header check comes before every other check
    begin
      request_t req = make_request(0, 3'd6, INVALID_HANDLE, 70, random_entry());
      req.parity[1] ^= 1'b1;
      send_request(0, req);
      drain(40, "header before opcode");
      wait_cycles(20);
      ahb_check(HEADER_ERRORS);
      ahb_check(HEADER_ERROR_LOG);
    end

    // bad opcodes, before entry parity and the table
    note("bad opcodes");
    for (int opcode = 0; opcode < 8; opcode++) begin
      if (opcode >= 1 && opcode <= 3) continue;
      send_modified(0, 3'(opcode), queue, 2, 1'b0);
      send_modified(1, 3'(opcode), INVALID_HANDLE, 9, 1'b1);
    end
    drain(100, "bad opcodes");

    // entry parity on every opcode, before the table
    note("entry parity");
    for (int opcode = 1; opcode <= 3; opcode++) begin
      send_modified(0, 3'(opcode), queue, 3, 1'b1);
      send_modified(1, 3'(opcode), 1003, 66, 1'b1);
    end
    drain(100, "entry parity");

    // table checks
    note("denied requests");
    void'(send(0, OP_ENQUEUE, 1003, 1, random_entry()));
    void'(send(0, OP_ENQUEUE, INVALID_HANDLE, 1, random_entry()));
    void'(send(0, OP_ENQUEUE, queue, 65, random_entry()));
    void'(send(1, OP_DEQUEUE, queue, 66));
    void'(send(1, OP_DEQUEUE, 1000, 10));
    void'(send(1, OP_DEQUEUE_NB, 1000, 11));
    void'(send(0, OP_ENQUEUE, 1001, 4, random_entry()));
    void'(send(0, OP_ENQUEUE, 1002, 4, random_entry()));
    void'(send(1, OP_DEQUEUE_NB, 1002, 12));
    void'(send(1, OP_DEQUEUE, 1003, 12));
    void'(send(0, OP_DEQUEUE, 1004, 100));
    drain(100, "denied");

    // permitted uses of the same queue
    note("permitted handles and a disabled queue");
    void'(send(0, OP_ENQUEUE, 1000, 5, random_entry()));
    void'(send(1, OP_ENQUEUE, 1002, 67, random_entry()));
    drain(100, "permitted enqueues");
    void'(send(0, OP_DEQUEUE, 1001, 6));
    void'(send(0, OP_DEQUEUE_NB, queue, 6));
    void'(send(0, OP_DEQUEUE_NB, queue, 6));
    void'(send(0, OP_ENQUEUE, 1004, 6, random_entry()));
    void'(send(0, OP_DEQUEUE, 1004, 6));
    void'(send(1, OP_DEQUEUE_NB, 1004, 13));
    drain(100, "permitted dequeues");

    // rejected requests overtake queued ones
    note("rejections mixed into traffic");
    add_traffic_queue(pq(0, 1), 2, 0);
    add_traffic_queue(pq(2, 1), 2, 1);
    add_traffic_queue(pq(3, 1), 2, 0);
    add_traffic_queue(pq(1, 5), 2, 1);
    park_percent = 20;
    reject_percent = 25;
    gap_percent = 10;
    ready_percent[0] = 60;
    run_traffic(800);
    reject_percent = 0;
    drain(2000, "rejections in traffic");
    ready_percent[0] = 100;
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);

    // AHB errors
    note("AHB errors");
    ahb_write(HANDLE_BASE + 16'(4 * 4), 32'h1C00_0044);
    ahb_expect_error(1'b1, HANDLE_BASE + 16'(4 * 4), 3'd0);
    ahb_expect_error(1'b1, HANDLE_BASE + 16'(4 * 4), 3'd1);
    ahb_expect_error(1'b1, HANDLE_BASE + 16'(4 * 4), 3'd3);
    ahb_expect_error(1'b0, HANDLE_BASE + 16'(4 * 4), 3'd1);
    ahb_expect_error(1'b1, HANDLE_BASE + 16'(4 * 4 + 2));
    ahb_expect_error(1'b1, HANDLE_BASE + 16'(4 * 4 + 1));
    ahb_expect_error(1'b0, SENSOR_CONTROL + 16'd2);
    ahb_check(HANDLE_BASE + 16'(4 * 4));
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i]);
      ahb_expect_error(1'b1, unmapped[i]);
    end
    ahb_expect_error(1'b1, SENSOR_CODE);
    ahb_expect_error(1'b1, CONFIG_STATUS);
    ahb_expect_error(1'b1, HEADER_ERROR_LOG);
    ahb_check(SENSOR_CONTROL);
    ahb_check(HEADER_ERROR_LOG);
    ahb_check(CONFIG_BASE + 16'(queue * 4));
    for (int size = 11; size < 16; size++) begin
      ahb_transfer(1'b1, CONFIG_BASE + 16'(queue * 4), {15'd0, 1'b1, 2'b00, 4'(size), 10'd0}, 3'd2, data, result);
      if (result != AHB_ERROR) fail($sformatf("configuration with size %0d: %s", size, result_name(result)));
    end
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b10) fail($sformatf("CONFIG_STATUS reads %b after refused configurations", data[1:0]));

    // the queue kept its entries through all of it
    void'(send(0, OP_DEQUEUE_NB, queue, 1));
    void'(send(0, OP_DEQUEUE_NB, queue, 1));
    void'(send(0, OP_DEQUEUE_NB, queue, 1));
    drain(100, "queue after errors");
    check_sensor_code();

    ahb_back_to_back();
    header_error_saturation();
    core_reset_clears_error_log();
  endtask

  // A core reset with a header parity error counted and logged returns
  // HEADER_ERRORS and HEADER_ERROR_LOG to their reset value 0
  task automatic core_reset_clears_error_log();
    note("core reset with a header parity error counted and logged");
    send_header_error(1, 2);
    drain(40, "header parity before core reset");
    wait_cycles(20);
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);
    if (model.header_errors == 0 || model.header_error_log == '0) begin
      fail("no header parity error counted and logged before the core reset");
    end
    pulse_core_reset(0.3 * core_period_ns);
    wait_clear();
    check_cleared();
    setup_after_reset();
  endtask

  // Check the results of a back-to-back sequence against the model
  task automatic check_sequence(int count, bit write[4], logic [15:0] address[4], logic [31:0] data[4],
                                int expect_result[4], int result[4], logic [31:0] read_data[4]);
    for (int i = 0; i < count; i++) begin
      if (result[i] != expect_result[i]) begin
        fail($sformatf("back-to-back %s %0d to %h: %s, expected %s", write[i] ? "write" : "read", i, address[i],
                       result_name(result[i]), result_name(expect_result[i])));
      end else if (result[i] == AHB_OKAY && write[i]) begin
        apply_write(address[i], data[i]);
      end else if (result[i] == AHB_OKAY) begin
        logic [31:0] want = address[i] < ASID_BASE ? model.read_handle(address[i][12:2])
                          : address[i] < 16'h2200 ? {16'd0, model.asid[address[i][8:2]]} : model.sensor_control;
        logic [31:0] mask = address[i] < ASID_BASE ? 32'hDFFF_FFFF : address[i] < 16'h2200 ? 32'hFFFF_FFFF
                          : 32'h0001_03FF;
        if ((read_data[i] & mask) !== (want & mask)) begin
          fail($sformatf("back-to-back read of %h gives %h, expected %h", address[i], read_data[i] & mask, want & mask));
        end
      end
    end
  endtask

  // AHB transfers with no idle cycle between them
  task automatic ahb_back_to_back();
    bit write[4];
    logic [15:0] address[4];
    logic [31:0] data[4];
    int expect_result[4];
    int result[4];
    logic [31:0] read_data[4];

    // A read right after a write sees the write.
    note("back-to-back AHB transfers");
    for (int round = 0; round < 4; round++) begin
      logic [15:0] asid_address = ASID_BASE + 16'((30 + round) * 4);
      logic [15:0] handle_address = HANDLE_BASE + 16'((900 + round) * 4);
      write = '{1'b1, 1'b0, 1'b1, 1'b0};
      address = '{asid_address, asid_address, handle_address, handle_address};
      data = '{32'(16'h6100 + round), 32'd0, 32'h1C00_0000 | 32'(round * 16'h0111), 32'd0};
      expect_result = '{AHB_OKAY, AHB_OKAY, AHB_OKAY, AHB_OKAY};
      ahb_pipelined(4, write, address, data, result, read_data);
      check_sequence(4, write, address, data, expect_result, result, read_data);
    end

    // an ERROR in the middle of a sequence ends only its own transfer
    write = '{1'b1, 1'b1, 1'b0, 1'b0};
    address = '{ASID_BASE + 16'(34 * 4), SENSOR_CODE, ASID_BASE + 16'(34 * 4), SENSOR_CONTROL};
    data = '{32'h0000_7A7A, 32'hFFFF_FFFF, 32'd0, 32'd0};
    expect_result = '{AHB_OKAY, AHB_ERROR, AHB_OKAY, AHB_OKAY};
    ahb_pipelined(4, write, address, data, result, read_data);
    check_sequence(4, write, address, data, expect_result, result, read_data);
    for (int c = 30; c <= 34; c++) ahb_check(ASID_BASE + 16'(c * 4));
  endtask

  // Header errors on both ports in every cycle until the count saturates
  task automatic header_error_saturation();
    int sent = 0;
    int reported = 0;
    int total = 65536 + 40;
    note($sformatf("%0d header parity errors", total));
    ahb_write(HEADER_ERRORS, 32'd0);
    while (sent < total) begin
      @(posedge core_clk);
      for (int p = 0; p < 2; p++) begin
        while (send_queue[p].size() < 4 && sent < total) begin
          request_t req;
          req.opcode = OP_ENQUEUE;
          req.handle = 11'(13 + p);
          req.core = 7'(p * 8 + sent % 8);
          req.tag = 13'(sent);
          req.entry = '0;
          req.parity = request_parity(req.opcode, req.handle, req.core, req.tag, req.entry) ^ 2'b10;
          send_request(p, req);
          sent++;
        end
      end
      if (sent / 16384 != reported) begin
        reported = sent / 16384;
        note($sformatf("%0d sent", sent));
      end
    end
    wait_sent(200, "header errors");
    wait_cycles(30);
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);
    ahb_write(HEADER_ERRORS, 32'd0);
    ahb_check(HEADER_ERRORS);
  endtask

  //--------------------------------------------------------------------------
  // Full, empty and the waiter pool
  //--------------------------------------------------------------------------

  // Park a number of blocking dequeues on one queue, one per cycle
  task automatic park_many(int port, int queue, int count);
    for (int i = 0; i < count; i++) void'(send(port, OP_DEQUEUE, queue, port * 8 + i % 8));
    wait_sent(count + 200, "parks");
    wait_cycles(30);
  endtask

  task automatic enqueue_many(int port, int queue, int count);
    for (int i = 0; i < count; i++) void'(send(port, OP_ENQUEUE, queue, port * 8 + i % 8, random_entry()));
  endtask

  task automatic test_limits();
    int short_ring = pq(1, 1);
    int one_entry = pq(1, 2);
    int long_ring = pq(3, 7);
    int pool_queue[5];

    for (int i = 0; i < 5; i++) pool_queue[i] = pq(2, i + 1);
    map_handle(short_ring, short_ring, TENANT_A);
    map_handle(one_entry, one_entry, TENANT_A);
    map_handle(long_ring, long_ring, TENANT_A);
    configure_queue(short_ring, 2, 1'b1);
    configure_queue(one_entry, 0, 1'b1);
    configure_queue(long_ring, 10, 1'b1);
    for (int i = 0; i < 5; i++) begin
      map_handle(pool_queue[i], pool_queue[i], TENANT_A);
      configure_queue(pool_queue[i], 3, 1'b1);
    end

    // full and empty
    note("full and empty");
    enqueue_many(0, short_ring, 6);
    void'(send(1, OP_ENQUEUE, one_entry, 9, random_entry()));
    void'(send(1, OP_ENQUEUE, one_entry, 9, random_entry()));
    drain(100, "full");
    for (int i = 0; i < 5; i++) void'(send(0, OP_DEQUEUE_NB, short_ring, 1));
    void'(send(1, OP_DEQUEUE, one_entry, 9));
    void'(send(1, OP_DEQUEUE_NB, one_entry, 9));
    drain(100, "empty");
    enqueue_many(0, short_ring, 3);
    void'(send(0, OP_DEQUEUE_NB, short_ring, 2));
    void'(send(0, OP_DEQUEUE, short_ring, 2));
    enqueue_many(0, short_ring, 3);
    drain(100, "ring wrap");
    for (int i = 0; i < 4; i++) void'(send(0, OP_DEQUEUE, short_ring, 3));
    drain(100, "ring wrap dequeues");

    note("1024-entry ring");
    enqueue_many(1, long_ring, 1025);
    drain(3000, "long_ring ring fill");
    for (int i = 0; i < 1025; i++) void'(send(1, OP_DEQUEUE_NB, long_ring, 10));
    drain(3000, "long_ring ring drain");

    // one queue takes the whole pool
    note("waiter pool on one queue");
    for (int round = 0; round < 2; round++) begin
      park_many(round, pool_queue[0], 255);
      if (model.waiter_count(pool_queue[0]) != 255) fail("bench: parks were not counted");
      void'(send(0, OP_DEQUEUE, pool_queue[0], 4));
      void'(send(1, OP_DEQUEUE, pool_queue[1], 12));
      void'(send(1, OP_DEQUEUE_NB, pool_queue[0], 12));
      drain(100, "pool exhausted");
      enqueue_many(1 - round, pool_queue[0], 255);
      drain(3000, "pool refill");
      wait_cycles(80);
    end

    // four queues share the pool
    note("waiter pool over four queues");
    for (int i = 1; i < 5; i++) park_many(i % 2, pool_queue[i], 63);
    void'(send(0, OP_DEQUEUE, pool_queue[1], 5));
    void'(send(0, OP_DEQUEUE, pool_queue[0], 5));
    drain(100, "shared pool exhausted");
    enqueue_many(0, pool_queue[2], 1);
    drain(100, "one node back");
    wait_cycles(80);
    void'(send(1, OP_DEQUEUE, pool_queue[1], 13));
    wait_cycles(40);
    void'(send(1, OP_DEQUEUE, pool_queue[1], 13));
    drain(100, "last node");
    for (int i = 1; i < 5; i++) enqueue_many(0, pool_queue[i], model.waiter_count(pool_queue[i]));
    drain(3000, "shared pool refill");
    wait_cycles(80);
    if (model.free_nodes[2] != POOL_NODES) fail("bench: pool not back to full");

    // first parks on many empty queues in consecutive cycles
    note("first parks in consecutive cycles");
    for (int bank_queue = 1; bank_queue <= 16; bank_queue++) begin
      map_handle(pq(0, bank_queue), pq(0, bank_queue), TENANT_A);
      configure_queue(pq(0, bank_queue), 1, 1'b1);
    end
    for (int round = 0; round < 2; round++) begin
      for (int bank_queue = 1; bank_queue <= 8; bank_queue++) begin
        void'(send(0, OP_DEQUEUE, pq(0, bank_queue), bank_queue));
        void'(send(1, OP_DEQUEUE, pq(0, bank_queue + 8), bank_queue + 8));
      end
      if (round == 1) begin
        for (int bank_queue = 1; bank_queue <= 8; bank_queue++) begin
          void'(send(0, OP_DEQUEUE, pq(0, bank_queue), bank_queue));
        end
      end
      wait_sent(200, "first parks");
      wait_cycles(30);
      for (int bank_queue = 16; bank_queue >= 1; bank_queue--) begin
        enqueue_many(bank_queue % 2, pq(0, bank_queue), model.waiter_count(pq(0, bank_queue)));
      end
      drain(500, "first parks completed");
      wait_cycles(80);
    end

    for (int bank = 0; bank < BANKS; bank++) pool_in_bank(bank);
    pool_reuse(0);
  endtask

  // Walk both priority encoders of one bank's waiter pool over every node
  task automatic pool_in_bank(int bank);
    int long_list = pq(bank, 40);
    int first = pq(bank, 41);
    int second = pq(bank, 42);
    map_handle(long_list, long_list, TENANT_A);
    map_handle(first, first, TENANT_A);
    map_handle(second, second, TENANT_A);

    // These queues never hold an entry, so their rings may share one place.
    configure_queue(long_list, 2, 1'b1, 1'b1, 10'h000);
    configure_queue(first, 2, 1'b1, 1'b1, 10'h000);
    configure_queue(second, 2, 1'b1, 1'b1, 10'h000);

    // Each park takes the lowest free node, so a whole pool walks the low
    // encoder over every node, and the nodes freed in the first round must
    // all be found again in the second.
    for (int round = 0; round < 2; round++) begin
      note($sformatf("bank %0d: 255 parks, round %0d", bank, round));
      park_many(round, long_list, 255);
      void'(send(1 - round, OP_DEQUEUE, first, 12));
      drain(100, "bank pool exhausted");
      enqueue_many(1 - round, long_list, 255);
      drain(3000, "bank pool completed");
      wait_cycles(80);
    end

    // Leave only the first five nodes of the list free, then make two first
    // parks. The second finds its spare with the high encoder, below a pool
    // that is taken everywhere above, and writes its append into that spare.
    note($sformatf("bank %0d: first parks below a taken pool", bank));
    park_many(0, long_list, 255);
    enqueue_many(1, long_list, 5);
    drain(200, "five completed");
    wait_cycles(80);
    void'(send(0, OP_DEQUEUE, first, 4));
    wait_cycles(20);
    void'(send(1, OP_DEQUEUE, second, 12));
    wait_cycles(20);
    void'(send(1, OP_DEQUEUE, second, 13));
    wait_sent(100, "first parks");
    wait_cycles(30);
    enqueue_many(0, second, 2);
    enqueue_many(0, first, 1);
    enqueue_many(1, long_list, 250);
    drain(3000, "pool below a taken pool");
    wait_cycles(80);
    if (model.free_nodes[bank] != POOL_NODES) fail($sformatf("bench: bank %0d pool not back to full", bank));
  endtask

  // Complete parked dequeues and let the freed nodes settle
  task automatic complete_waiters(int port, int queue, int count, string what);
    enqueue_many(port, queue, count);
    drain(count * 4 + 200, what);
    wait_cycles(80);
  endtask

  // Reuse the waiter nodes of one bank in patterns where a node taken twice
  // puts one queue's dequeue into another queue's list. The long list first
  // takes nodes 0 and 255 and then the others in ascending order. The four
  // banks are one design, so bank 0 alone carries these patterns.
  task automatic pool_reuse(int bank);
    int long_list = pq(bank, 40);
    int first = pq(bank, 41);
    int second = pq(bank, 42);
    int spare_below[2] = '{6, 64};

    // Sweep the highest free node up from node 1 while the first queue holds
    // nodes 0 and 255.
    note($sformatf("bank %0d: free nodes rising under a taken node 255", bank));
    park_many(0, long_list, 255);
    complete_waiters(1, long_list, 2, "nodes 0 and 255 freed");
    park_many(0, first, 1);
    complete_waiters(1, long_list, 253, "ascending frees");
    complete_waiters(0, first, 1, "first queue emptied");

    // Exhaust the pool, free one node and park into the last spare. A node
    // lost from the free map leaves the list with a spare that is also a
    // waiter, and this park overwrites that waiter.
    note($sformatf("bank %0d: park into the last spare", bank));
    park_many(0, long_list, 255);
    complete_waiters(1, long_list, 1, "one node back");
    park_many(0, long_list, 1);
    complete_waiters(1, long_list, 255, "last spare");

    // Free nodes 1 to N only, so a first park takes node N as its spare from
    // the high encoder with node N + 1 and above taken, then append into it.
    foreach (spare_below[i]) begin
      note($sformatf("bank %0d: spare node %0d below a taken pool", bank, spare_below[i]));
      park_many(0, long_list, 255);
      complete_waiters(1, long_list, spare_below[i] + 2, "low nodes freed");
      park_many(0, first, 1);
      park_many(1, second, 2);
      complete_waiters(0, second, 2, "spare from below");
      complete_waiters(0, first, 1, "first queue emptied");
      complete_waiters(1, long_list, 253 - spare_below[i], "long list emptied");
    end

    // Leave nodes 150 and 151 free with node 149 as the first queue's spare.
    // A first park takes 151 as its spare and frees it when it completes, and
    // the two appends that follow must use 149, 150 and 151 once each.
    note($sformatf("bank %0d: spare node 151 above a taken spare", bank));
    park_many(0, long_list, 255);
    complete_waiters(1, long_list, 153, "nodes up to 151 freed");
    park_many(0, first, 150);
    park_many(1, second, 1);
    complete_waiters(0, second, 1, "nodes 150 and 151 freed");
    park_many(1, first, 2);
    complete_waiters(0, first, 152, "first queue emptied");
    complete_waiters(1, long_list, 102, "long list emptied");
    if (model.free_nodes[bank] != POOL_NODES) fail($sformatf("bench: bank %0d pool not back to full", bank));
  endtask

  //--------------------------------------------------------------------------
  // Reconfiguration with parked dequeues
  //--------------------------------------------------------------------------

  task automatic test_reconfig();
    int queue = pq(3, 5);
    int other = pq(3, 6);
    logic [31:0] data;
    int result;
    int disabled_before;

    map_handle(queue, queue, TENANT_A);
    map_handle(other, other, TENANT_A);
    configure_queue(queue, 2, 1'b1);
    configure_queue(other, 2, 1'b1);

    // the whole pool parks on one queue from both ports
    note("parking 255 dequeues");
    for (int i = 0; i < 128; i++) void'(send(0, OP_DEQUEUE, queue, i % 8));
    for (int i = 0; i < 127; i++) void'(send(1, OP_DEQUEUE, queue, 8 + i % 8));
    wait_sent(600, "parks");
    wait_cycles(40);
    void'(send(0, OP_DEQUEUE, queue, 1));
    drain(100, "pool exhausted");

    // reconfigure under egress backpressure
    note("reconfiguring under backpressure");
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    disabled_before = status_count[STATUS_DISABLED];
    configure_queue(queue, 3, 1'b1, 1'b0);
    wait_cycles(100);
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b while disabled answers are held", data[1:0]));

    // a second configuration while pending is refused
    ahb_transfer(1'b1, CONFIG_BASE + 16'(other * 4), 32'h0001_0800, 3'd2, data, result);
    if (result != AHB_ERROR) fail($sformatf("second configuration while pending: %s", result_name(result)));

    // sensor registers stay reachable under a lasting alarm
    note("sensor access while the configuration is pending");
    set_droop(900);
    wait_cycles(20);
    check_sensor_code();
    ahb_write(SENSOR_CONTROL, 32'h0001_03E8);
    ahb_check(SENSOR_CONTROL);
    wait_cycles(10);
    check_sensor_code();
    ahb_write(SENSOR_CONTROL, 32'h0001_0000 | SENSOR_THRESHOLD);
    wait_cycles(10);
    check_sensor_code();
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b under the alarm", data[1:0]));
    wait_cycles(100);
    set_droop(100);

    // release egress and count the disabled answers
    ready_percent[0] = 50;
    ready_percent[1] = 30;
    drain(6000, "disabled answers");
    wait_config();
    if (status_count[STATUS_DISABLED] - disabled_before != 255) begin
      fail($sformatf("%0d queue-disabled answers, expected 255", status_count[STATUS_DISABLED] - disabled_before));
    end
    note($sformatf("%0d queue-disabled answers", status_count[STATUS_DISABLED] - disabled_before));
    ready_percent[0] = 100;
    ready_percent[1] = 100;

    // the pool is whole again
    note("parking the full pool again");
    park_many(1, queue, 255);
    void'(send(0, OP_DEQUEUE, other, 3));
    drain(100, "pool exhausted again");
    enqueue_many(0, queue, 255);
    drain(3000, "second pool drained");
    enqueue_many(1, queue, 9);
    for (int i = 0; i < 9; i++) void'(send(1, OP_DEQUEUE_NB, queue, 12));
    drain(200, "new ring");

    config_behind_full_input_queue();
  endtask

  // A configuration that must wait for room in its bank's input queue
  // The alarm holds issue, so the enqueues fill the input queue of bank 1 and
  // the configuration waits for a credit behind them. It still clears them.
  task automatic config_behind_full_input_queue();
    int queue = pq(1, 30);
    logic [31:0] data;
    map_handle(queue, queue, TENANT_A);
    configure_queue(queue, 3, 1'b1);
    for (int count = 3; count <= 6; count++) begin
      note($sformatf("configuration behind %0d enqueues held by the alarm", count));
      set_droop(900);
      wait_cycles(10);
      enqueue_many(count % 2, queue, count);
      wait_sent(100, "held enqueues");
      wait_cycles(20);
      configure_queue(queue, 3, 1'b1, 1'b0, 10'(8 * count));
      wait_cycles(40);
      ahb_read(CONFIG_STATUS, data);
      if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b behind held enqueues", data[1:0]));
      set_droop(100);
      wait_config();
      void'(send(0, OP_DEQUEUE_NB, queue, 3));
      drain(200, "configuration behind held enqueues");
    end
  endtask

  //--------------------------------------------------------------------------
  // Directed cases from the design review
  //--------------------------------------------------------------------------

  task automatic test_directed();
    int target = pq(0, 2);
    int same_ram[3] = '{pq(0, 4), pq(0, 6), pq(0, 10)};
    int l_queue = pq(1, 2);
    int m_queue = pq(1, 4);
    int filler = pq(1, 7);
    int order_queue = pq(2, 1);

    map_handle(target, target, TENANT_A);
    configure_queue(target, 3, 1'b1);
    foreach (same_ram[i]) begin
      map_handle(same_ram[i], same_ram[i], TENANT_A);
      configure_queue(same_ram[i], 3, 1'b1);
    end
    map_handle(l_queue, l_queue, TENANT_A);
    map_handle(m_queue, m_queue, TENANT_A);
    map_handle(filler, filler, TENANT_A);
    map_handle(order_queue, order_queue, TENANT_A);
    configure_queue(l_queue, 3, 1'b1);
    configure_queue(m_queue, 3, 1'b1);
    configure_queue(filler, 3, 1'b1);
    configure_queue(order_queue, 3, 1'b1);

    // R1: enqueues back to back on a queue with parked dequeues
    note("R1: back-to-back enqueues completing parked dequeues");
    foreach (same_ram[i]) enqueue_many(1, same_ram[i], 2);
    drain(100, "R1 prefill");
    for (int variant = 0; variant < 4; variant++) begin
      int waiters = variant % 2 + 1;
      park_many(1, target, waiters);
      if (variant < 2) begin
        for (int i = 0; i < 3; i++) begin
          void'(send(0, OP_ENQUEUE, target, 1, random_entry()));
          void'(send(1, i == 1 ? OP_ENQUEUE : OP_DEQUEUE, same_ram[i], 9, random_entry()));
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          void'(send(0, OP_ENQUEUE, target, 1, random_entry()));
          if (i < 2) void'(send(0, i == 0 ? OP_DEQUEUE : OP_ENQUEUE, same_ram[i], 2, random_entry()));
        end
        void'(send(1, OP_DEQUEUE_NB, same_ram[2], 9));
      end
      drain(200, "R1 enqueues");
      repeat (model.item_count(target)) void'(send(0, OP_DEQUEUE_NB, target, 3));
      void'(send(0, OP_DEQUEUE_NB, target, 3));
      drain(100, "R1 check");
    end

    // R2: L to one queue, M to another of the same RAM, N to the first, under backpressure
    note("R2: held issue with same-RAM operations");
    for (int fill = 4; fill <= 34; fill += 3) begin
      ready_percent[0] = 0;
      for (int i = 0; i < fill; i++) void'(send(0, OP_DEQUEUE_NB, filler, 4));
      void'(send(0, OP_ENQUEUE, l_queue, 5, random_entry()));
      void'(send(0, fill % 2 == 0 ? OP_ENQUEUE : OP_DEQUEUE_NB, m_queue, 5, random_entry()));
      void'(send(0, OP_ENQUEUE, l_queue, 5, random_entry()));
      wait_cycles(60);
      ready_percent[0] = 100;
      drain(300, "R2 held");
      repeat (model.item_count(l_queue)) void'(send(0, OP_DEQUEUE_NB, l_queue, 6));
      repeat (model.item_count(m_queue)) void'(send(0, OP_DEQUEUE_NB, m_queue, 6));
      void'(send(0, OP_DEQUEUE_NB, m_queue, 6));
      drain(100, "R2 check");
    end

    // R3: two parked dequeues and two enqueues
    note("R3: response order with two parked dequeues");
    for (int variant = 0; variant < 4; variant++) begin
      int park_port = variant == 1 || variant == 3 ? 1 : 0;
      int second_park_port = variant == 3 ? 0 : park_port;
      void'(send(park_port, OP_DEQUEUE, order_queue, 2));
      wait_cycles(30);
      void'(send(second_park_port, OP_DEQUEUE, order_queue, 3));
      wait_cycles(30);
      void'(send(0, OP_ENQUEUE, order_queue, 4, random_entry()));
      void'(send(0, OP_ENQUEUE, order_queue, 4, random_entry(), variant == 2 ? 12 : 0));
      drain(100, "R3");
    end

    // R10: egress backpressure long enough to fill every response buffer
    note("R10: long egress backpressure");
    setup_spread(4, 3);
    park_percent = 10;
    run_traffic(100);
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    begin
      int previous = accepted[0] + accepted[1];
      int held;
      run_traffic(300);
      held = accepted[0] + accepted[1] - previous;
      note($sformatf("%0d requests accepted while egress was held", held));
      if (req_ready[0] === 1'b1 && req_ready[1] === 1'b1) fail("ports still ready after 300 cycles without egress");
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    run_traffic(200);
    ready_percent[0] = 30;
    ready_percent[1] = 90;
    run_traffic(400);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain(3000, "R10");
  endtask

  //--------------------------------------------------------------------------
  // Cases from the second review
  //--------------------------------------------------------------------------

  task automatic test_review();
    int queue = pq(2, 9);
    int filler = pq(2, 10);
    int old_handle = 500;
    int new_handle = 501;
    logic [12:0] tenant_a_tag;
    logic [31:0] data;
    int result;
    longint first_okay;

    map_handle(old_handle, queue, TENANT_A);
    map_handle(filler, filler, TENANT_A);
    configure_queue(queue, 3, 1'b1);
    configure_queue(filler, 3, 1'b1);
    enqueue_many(0, queue, 2);
    drain(100, "prefill");

    // (a) a request checked before its handle is revoked stays with the old owner
    note("(a) revoked handle with a checked request held by an alarm");
    set_droop(900);
    wait_cycles(8);
    for (int i = 0; i < 10; i++) void'(send(1, OP_ENQUEUE, filler, 10, random_entry()));
    wait_cycles(12);
    tenant_a_tag = send(0, OP_ENQUEUE, old_handle, 1, 64'hA0A0_A0A0_0000_0001);
    wait_cycles(20);
    if (offering[0]) fail("tenant A's enqueue was not accepted during the alarm");
    // The spec lets a request accepted before a table write see either entry.
    model.loose_tag[0][tenant_a_tag] = 1'b1;
    map_handle(old_handle, queue, TENANT_A, 1'b1, 1'b1, 1'b0);
    map_handle(new_handle, queue, TENANT_B);
    configure_queue(queue, 3, 1'b1, 1'b0, 10'h3FF);
    wait_cycles(30);
    ahb_read(CONFIG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("CONFIG_STATUS reads %b while the alarm holds the banks", data[1:0]));

    // (b) a lasting alarm leaves the sensor registers reachable
    note("(b) clearing the alarm through the sensor registers");
    check_sensor_code();
    ahb_write(SENSOR_CONTROL, 32'h0001_03E8);
    wait_cycles(10);
    check_sensor_code();
    wait_config();
    drain(500, "after the alarm");
    void'(send(1, OP_DEQUEUE_NB, new_handle, 64));
    void'(send(1, OP_ENQUEUE, new_handle, 65, random_entry()));
    void'(send(1, OP_DEQUEUE, new_handle, 66));
    void'(send(0, OP_ENQUEUE, old_handle, 1, random_entry()));
    void'(send(1, OP_DEQUEUE_NB, new_handle, 64));
    drain(100, "tenant B");
    ahb_write(SENSOR_CONTROL, 32'h0001_0000 | SENSOR_THRESHOLD);
    set_droop(100);

    // (c) table writes right after a core reset
    note("(c) table writes during and right after the clear");
    setup_busy();
    run_traffic(100);
    pulse_core_reset(0.35 * core_period_ns);
    first_okay = -1;
    for (int attempt = 0; attempt < 3000 && first_okay < 0; attempt++) begin
      real started = $realtime;
      ahb_transfer(1'b1, HANDLE_BASE + 16'(300 * 4), 32'h1C00_0000 | 32'(attempt), 3'd2, data, result);
      if (result == AHB_OKAY) begin
        first_okay = attempt;
        apply_write(HANDLE_BASE + 16'(300 * 4), 32'h1C00_0000 | 32'(attempt));
        if (!core_clear_done || ready_rise_time > $realtime) fail("AHB write taken before the clear finished");
        else if (started > ready_rise_time + 60 * core_period_ns) fail("AHB writes refused long after the clear");
        note($sformatf("first write taken after %0d refusals", attempt));
      end else if (result != AHB_ERROR) begin
        fail("AHB write during the clear lost its response");
      end
    end
    ahb_write(HANDLE_BASE + 16'(301 * 4), 32'h1C00_0301);
    wait_cycles(CLEAR_CYCLES + 100);
    ahb_check(HANDLE_BASE + 16'(300 * 4));
    ahb_check(HANDLE_BASE + 16'(301 * 4));
    ahb_check(HANDLE_BASE + 16'(302 * 4));
    drain(200, "after the clear");
  endtask

  //--------------------------------------------------------------------------
  // Random traffic with migrations, alarms and reconfigurations
  //--------------------------------------------------------------------------

  task automatic test_random();
    note("configuring 24 queues");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bank_queue = 0; bank_queue < 6; bank_queue++) begin
        add_traffic_queue(pq(bank, bank_queue + 20), $urandom_range(3), $urandom_range(1), bank_queue != 5);
      end
    end
    park_percent = 30;
    reject_percent = 6;
    gap_percent = 15;
    migrate_percent = 4;
    for (int round = 0; round < 8; round++) begin
      ready_percent[0] = $urandom_range(3) == 0 ? 100 : 30 + $urandom_range(70);
      ready_percent[1] = $urandom_range(3) == 0 ? 100 : 30 + $urandom_range(70);
      fork
        run_traffic(500);
        begin
          int event_kind = $urandom_range(2);
          wait_cycles(50 + $urandom_range(100));
          if (event_kind == 0) begin
            note("alarm pulse");
            set_droop(800);
            wait_cycles(1 + $urandom_range(40));
            set_droop(100);
          end else begin
            int queue = traffic_list[$urandom_range(traffic_list.size() - 1)];
            note($sformatf("reconfiguring queue %0d with %0d parked", queue, model.waiter_count(queue)));
            quiesce_queue(queue);
            configure_queue(queue, $urandom_range(3), $urandom_range(4) != 0);
            frozen[queue] = 1'b0;
          end
        end
      join
    end
    reject_percent = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain(3000, "random");
    ahb_check(HEADER_ERRORS);
    ahb_check(HEADER_ERROR_LOG);
    note($sformatf("%0d dequeues still parked", model.parked_total()));
  endtask

  initial begin
    model = new();
    traffic_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    start_run();
    case (test_name)
      "workload": test_workload();
      "alarm": test_alarm();
      "resets": test_resets();
      "errors": test_errors();
      "limits": test_limits();
      "reconfig": test_reconfig();
      "directed": test_directed();
      "review": test_review();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
