// Queue cache reference model

package qcache_model_pkg;

  import qcache_pkg::*;

  localparam int QUEUES = 1024;
  localparam int TAGS = 8192;
  localparam int POOL_NODES = 256;

  // A node freed closer than this before a park may or may not be found.
  localparam int POOL_SETTLE_CYCLES = 64;

  typedef struct packed {
    logic [2:0] opcode;
    logic [10:0] handle;
    logic [6:0] core;
    logic [12:0] tag;
    logic [63:0] entry;
    logic [1:0] parity;
  } request_t;

  typedef struct packed {
    logic [2:0] status;
    logic [6:0] core;
    logic [12:0] tag;
    logic [63:0] entry;
  } response_t;

  typedef struct packed {
    logic port;
    logic [6:0] core;
    logic [12:0] tag;
  } waiter_t;

  typedef enum int {
    OUTCOME_DROPPED,
    OUTCOME_REJECTED,
    OUTCOME_QUEUED
  } outcome_t;

  // Parity helpers
  function automatic logic [1:0] request_parity(logic [2:0] opcode, logic [10:0] handle, logic [6:0] core,
                                                logic [12:0] tag, logic [63:0] entry);
    return {^{opcode, handle, core, tag}, ^entry};
  endfunction

  function automatic logic response_parity(response_t response);
    return ^{response.status, response.core, response.tag, response.entry};
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_EMPTY: return "empty";
      STATUS_FULL: return "full";
      STATUS_DENIED: return "denied";
      STATUS_PARITY: return "parity";
      STATUS_BAD_OPCODE: return "bad-opcode";
      STATUS_DISABLED: return "disabled";
      default: return "unknown";
    endcase
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("%s core=%0d tag=%0d entry=%h", status_name(response.status), response.core,
                     response.tag, response.entry);
  endfunction

  class qcache_model;

    // registers
    logic [28:0] handle_table[HANDLES];
    logic [15:0] asid[CORES];
    logic [31:0] sensor_control;
    logic [15:0] header_errors;
    logic [31:0] header_error_log;

    // queues
    bit enabled[QUEUES];
    bit [9:0] base[QUEUES];
    bit [3:0] log2_size[QUEUES];
    bit [63:0] items[QUEUES][$];
    waiter_t waiters[QUEUES][$];

    // waiter pools
    int free_nodes[BANKS];
    longint free_cycles[BANKS][$];
    int free_counts[BANKS][$];

    // expected responses: per port and queue in order, rejections in any order
    response_t expected[2][QUEUES][$];
    response_t rejected[2][$];
    int tag_queue[2][TAGS];
    bit tag_busy[2][TAGS];
    bit tag_parked[2][TAGS];
    bit loose_tag[2][TAGS];
    int tag_pointer[2];
    int pending_responses[2];

    // statistics
    int parks;
    int completions;
    int pool_refusals;
    int bench_faults;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (handle_table[h]) handle_table[h] = '0;
      foreach (asid[c]) asid[c] = '0;
      sensor_control = 32'h0000_03FF;
      header_errors = '0;
      header_error_log = '0;
      for (int q = 0; q < QUEUES; q++) begin
        enabled[q] = 0;
        base[q] = '0;
        log2_size[q] = '0;
        items[q].delete();
        waiters[q].delete();
        expected[0][q].delete();
        expected[1][q].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        free_nodes[b] = POOL_NODES;
        free_cycles[b].delete();
        free_counts[b].delete();
      end
      for (int p = 0; p < 2; p++) begin
        rejected[p].delete();
        for (int t = 0; t < TAGS; t++) begin
          tag_queue[p][t] = -1;
          tag_busy[p][t] = 0;
          tag_parked[p][t] = 0;
          loose_tag[p][t] = 0;
        end
        pending_responses[p] = 0;
      end
    endfunction

    // Tags
    function logic [12:0] allocate_tag(int port);
      for (int tries = 0; tries < TAGS; tries++) begin
        int tag = tag_pointer[port];
        tag_pointer[port] = (tag_pointer[port] + 1) % TAGS;
        if (!tag_busy[port][tag]) begin
          tag_busy[port][tag] = 1;
          return tag[12:0];
        end
      end
      bench_faults++;
      $display("MODEL: no free tag on port %0d", port);
      return '0;
    endfunction

    function void release_tag(int port, logic [12:0] tag);
      tag_busy[port][tag] = 0;
      tag_parked[port][tag] = 0;
      loose_tag[port][tag] = 0;
      tag_queue[port][tag] = -1;
    endfunction

    // Registers
    function void write_handle(int handle, logic [31:0] data);
      handle_table[handle] = data[28:0];
    endfunction

    function logic [31:0] read_handle(int handle);
      return {3'b000, handle_table[handle]};
    endfunction

    function void write_asid(int core, logic [31:0] data);
      asid[core] = data[15:0];
    endfunction

    function void clear_header_errors();
      header_errors = '0;
    endfunction

    // Queue configuration
    function void configure(int queue, logic [9:0] ring_base, logic [3:0] ring_log2, logic enable,
                            longint cycle);
      int bank = queue % BANKS;
      int count = waiters[queue].size();

      // answer parked dequeues, oldest first
      while (waiters[queue].size() > 0) begin
        waiter_t waiter = waiters[queue].pop_front();
        push_expected(waiter.port, queue, '{STATUS_DISABLED, waiter.core, waiter.tag, 64'd0});
        tag_parked[waiter.port][waiter.tag] = 0;
      end
      if (count > 0) free_pool(bank, count + 1, cycle);

      enabled[queue] = enable;
      base[queue] = ring_base;
      log2_size[queue] = ring_log2;
      items[queue].delete();
    endfunction

    // Requests
    function outcome_t request(int port, request_t req, longint cycle);
      logic [28:0] entry_fields;
      int queue;
      int bank;
      response_t answer;

      // header parity
      if (^{req.opcode, req.handle, req.core, req.tag} != req.parity[1]) begin
        if (header_errors != 16'hFFFF) header_errors++;
        header_error_log = {port[0], req.handle, req.core, req.tag};
        return OUTCOME_DROPPED;
      end

      answer = '{STATUS_DONE, req.core, req.tag, 64'd0};

      // port checks
      if (!(req.opcode inside {OP_ENQUEUE, OP_DEQUEUE, OP_DEQUEUE_NB})) begin
        answer.status = STATUS_BAD_OPCODE;
        return reject(port, answer);
      end
      if (^req.entry != req.parity[0]) begin
        answer.status = STATUS_PARITY;
        return reject(port, answer);
      end
      entry_fields = handle_table[req.handle];
      if (!entry_fields[TABLE_VALID_BIT] || entry_fields[TABLE_ASID_LSB +: ASID_WIDTH] != asid[req.core]
          || (req.opcode == OP_ENQUEUE && !entry_fields[TABLE_ENQ_BIT])
          || (req.opcode != OP_ENQUEUE && !entry_fields[TABLE_DEQ_BIT])) begin
        answer.status = STATUS_DENIED;
        return reject(port, answer);
      end

      queue = entry_fields[PQUEUE_WIDTH-1:0];
      bank = queue % BANKS;
      tag_queue[port][req.tag] = queue;

      // disabled queue
      if (!enabled[queue]) begin
        answer.status = STATUS_DISABLED;
        push_expected(port, queue, answer);
        return OUTCOME_QUEUED;
      end

      // queue operation
      case (req.opcode)
        OP_ENQUEUE: begin
          if (waiters[queue].size() > 0) begin
            waiter_t waiter = waiters[queue].pop_front();
            push_expected(waiter.port, queue, '{STATUS_DONE, waiter.core, waiter.tag, req.entry});
            tag_parked[waiter.port][waiter.tag] = 0;
            completions++;
            free_pool(bank, waiters[queue].size() == 0 ? 2 : 1, cycle);
          end else if (items[queue].size() == (1 << log2_size[queue])) begin
            answer.status = STATUS_FULL;
          end else begin
            items[queue].push_back(req.entry);
          end
          push_expected(port, queue, answer);
        end
        OP_DEQUEUE: begin
          if (items[queue].size() > 0) begin
            answer.entry = items[queue].pop_front();
            push_expected(port, queue, answer);
          end else begin
            int need = waiters[queue].size() == 0 ? 2 : 1;
            int settled = settled_nodes(bank, cycle);
            if (free_nodes[bank] >= need && settled < need) begin
              bench_faults++;
              $display("MODEL: park on queue %0d at cycle %0d depends on nodes freed within %0d cycles",
                       queue, cycle, POOL_SETTLE_CYCLES);
            end
            if (free_nodes[bank] >= need) begin
              free_nodes[bank] -= need;
              waiters[queue].push_back('{port[0], req.core, req.tag});
              tag_parked[port][req.tag] = 1;
              parks++;
            end else begin
              answer.status = STATUS_EMPTY;
              pool_refusals++;
              push_expected(port, queue, answer);
            end
          end
        end
        default: begin
          if (items[queue].size() > 0) begin
            answer.entry = items[queue].pop_front();
          end else begin
            answer.status = STATUS_EMPTY;
          end
          push_expected(port, queue, answer);
        end
      endcase
      return OUTCOME_QUEUED;
    endfunction

    function outcome_t reject(int port, response_t answer);
      rejected[port].push_back(answer);
      pending_responses[port]++;
      return OUTCOME_REJECTED;
    endfunction

    function void push_expected(int port, int queue, response_t answer);
      expected[port][queue].push_back(answer);
      pending_responses[port]++;
    endfunction

    function void free_pool(int bank, int count, longint cycle);
      free_nodes[bank] += count;
      free_cycles[bank].push_back(cycle);
      free_counts[bank].push_back(count);
    endfunction

    function int settled_nodes(int bank, longint cycle);
      int recent = 0;
      while (free_cycles[bank].size() > 0 && free_cycles[bank][0] < cycle - POOL_SETTLE_CYCLES) begin
        void'(free_cycles[bank].pop_front());
        void'(free_counts[bank].pop_front());
      end
      foreach (free_counts[bank][i]) recent += free_counts[bank][i];
      return free_nodes[bank] - recent;
    endfunction

    // Responses: returns an empty string when the response is the one expected
    function string take_response(int port, response_t response, output int queue);
      int tag = response.tag;
      queue = -1;
      if (!tag_busy[port][tag]) return "response with no outstanding request of its tag";
      if (tag_parked[port][tag]) return "response to a dequeue that should still be parked";
      queue = tag_queue[port][tag];

      // rejected requests, in any order
      if (queue < 0) begin
        foreach (rejected[port][i]) begin
          if (rejected[port][i].tag == response.tag) begin
            response_t want = rejected[port][i];
            rejected[port].delete(i);
            pending_responses[port]--;
            release_tag(port, response.tag);
            if (want != response) return $sformatf("expected %s", response_text(want));
            return "";
          end
        end
        return "response to a request that is neither queued nor rejected";
      end

      // A request accepted just before its handle changed may be checked against either entry.
      if (loose_tag[port][tag]) begin
        foreach (expected[port][queue][i]) begin
          if (expected[port][queue][i].tag == response.tag) begin
            response_t want = expected[port][queue][i];
            expected[port][queue].delete(i);
            pending_responses[port]--;
            release_tag(port, response.tag);
            if (want != response && response.status != STATUS_DENIED) return $sformatf("expected %s", response_text(want));
            return "";
          end
        end
        return "loose response not found";
      end

      // queue operations, in the order of taking effect
      if (expected[port][queue].size() == 0) return $sformatf("queue %0d has no response due", queue);
      if (expected[port][queue][0].tag != response.tag) begin
        return $sformatf("queue %0d order: expected %s first", queue, response_text(expected[port][queue][0]));
      end
      begin
        response_t want = expected[port][queue].pop_front();
        pending_responses[port]--;
        release_tag(port, response.tag);
        if (want != response) return $sformatf("expected %s", response_text(want));
      end
      return "";
    endfunction

    // Queries
    function int waiter_count(int queue);
      return waiters[queue].size();
    endfunction

    function int item_count(int queue);
      return items[queue].size();
    endfunction

    function int parked_total();
      int total = 0;
      for (int q = 0; q < QUEUES; q++) total += waiters[q].size();
      return total;
    endfunction

    function int outstanding();
      return pending_responses[0] + pending_responses[1];
    endfunction

    // List what is still expected
    function int report_missing(int limit);
      int missing = 0;
      for (int p = 0; p < 2; p++) begin
        foreach (rejected[p][i]) begin
          if (missing < limit) $display("MISSING port %0d rejection %s", p, response_text(rejected[p][i]));
          missing++;
        end
        for (int q = 0; q < QUEUES; q++) begin
          foreach (expected[p][q][i]) begin
            if (missing < limit) begin
              $display("MISSING port %0d queue %0d %s", p, q, response_text(expected[p][q][i]));
            end
            missing++;
          end
        end
      end
      return missing;
    endfunction

  endclass

endpackage
