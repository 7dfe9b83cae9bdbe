// Bank state pipeline

module bank_pipeline
  import qcache_pkg::*;
  import qbank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // oldest request of the input queue
  input  logic head_valid,
  input  logic [1:0] head_op,
  input  logic [BANK_QUEUE_WIDTH-1:0] head_queue,
  input  logic head_port,
  input  logic [CORE_WIDTH-1:0] head_core,
  input  logic [TAG_WIDTH-1:0] head_tag,
  input  logic [ENTRY_WIDTH-1:0] head_entry,
  output logic issue,

  // issue conditions and response reservations
  input  logic stall_held,
  input  logic response_room,
  output logic reserve_extra,
  output logic release_slot,

  // waiter node pool
  input  logic pool_has_one,
  input  logic pool_has_two,
  input  logic [WAITER_WIDTH-1:0] pool_low,
  input  logic [WAITER_WIDTH-1:0] pool_high,
  output logic take_low,
  output logic take_high,
  output logic free_valid,
  output logic [WAITER_WIDTH-1:0] free_node,

  // ring and waiter SRAM access
  output logic ring_enable,
  output logic ring_write,
  output logic [RING_ADDRESS_WIDTH-1:0] ring_address,
  output logic [ENTRY_WIDTH-1:0] ring_data,
  output logic waiter_enable,
  output logic waiter_write,
  output logic [WAITER_WIDTH-1:0] waiter_address,
  output waiter_node_t waiter_data,
  input  logic [WAITER_WIDTH-1:0] waiter_next,

  // access stage load
  output logic access_load,
  output logic access_from_waiter,
  output logic access_with_entry,
  output logic access_ring_read,
  output logic [STATUS_WIDTH-1:0] access_status,
  output logic access_port,
  output logic [CORE_WIDTH-1:0] access_core,
  output logic [TAG_WIDTH-1:0] access_tag,

  output logic config_ack,
  output logic init_done
);

  typedef enum logic [1:0] {
    POP_REQUEST,
    POP_NEXT,
    POP_FINAL
  } pop_phase_t;

  // init clear
  logic [STATE_ROW_WIDTH-1:0] init_row;

  // issue stage
  logic issued_valid;
  logic [1:0] issued_op;
  logic [BANK_QUEUE_WIDTH-1:0] issued_queue;
  logic issued_port;
  logic [CORE_WIDTH-1:0] issued_core;
  logic [TAG_WIDTH-1:0] issued_tag;
  logic [ENTRY_WIDTH-1:0] issued_entry;
  logic issue_clk;

  // match flags
  logic [BANK_QUEUE_WIDTH-1:0] compare_queue;
  logic match_ahead;
  logic match_write;
  logic select_result;
  logic select_written;
  logic select_lower;
  logic select_upper;

  // state SRAMs
  logic [BANK_QUEUE_WIDTH-1:0] read_queue;
  logic read_enable;
  logic [1:0] state_read_enable;
  logic [1:0] state_write_enable;
  logic [STATE_ROW_WIDTH-1:0] state_write_row;
  queue_state_t state_write_data;
  queue_state_t state_read_data [2];

  // update
  queue_state_t update_state;
  logic [RING_ADDRESS_WIDTH-1:0] update_ring_address;
  logic update_ring_read;
  logic update_ring_write;
  logic update_node_write;
  logic [WAITER_WIDTH-1:0] update_node_address;
  logic [WAITER_WIDTH-1:0] update_node_next;
  logic update_take_low;
  logic update_take_high;
  logic update_pop;
  logic update_respond;
  logic [STATUS_WIDTH-1:0] update_status;

  // result stage
  logic result_valid;
  logic [BANK_QUEUE_WIDTH-1:0] result_queue;
  queue_state_t result_state;
  logic result_config;
  logic result_pop;
  logic result_respond;
  logic [STATUS_WIDTH-1:0] result_status;
  logic result_port;
  logic [CORE_WIDTH-1:0] result_core;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [ENTRY_WIDTH-1:0] result_entry;
  logic [RING_ADDRESS_WIDTH-1:0] result_ring_address;
  logic result_ring_read;
  logic result_ring_write;
  logic result_node_write;
  logic [WAITER_WIDTH-1:0] result_node_address;
  logic [WAITER_WIDTH-1:0] result_node_next;
  logic result_clk;
  logic result_state_clk;
  pop_phase_t pop_phase;
  pop_phase_t pop_phase_next;

  // pop sequence
  logic hold;
  logic pop_waits;
  logic load_result;
  logic patch_result;
  logic last_waiter;
  logic write_now;
  queue_state_t popped_state;

  // written register
  queue_state_t written_state;
  logic written_clk;

  // Hold edges 0 to 2 while a pop waits for its slot and its next node
  assign hold = result_valid && result_pop && pop_phase != POP_FINAL;
  assign write_now = result_valid && (!result_pop || pop_phase == POP_FINAL);
  assign issue = head_valid && init_done && !stall_held && !hold && response_room;

  // Clear the state words after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      init_done <= &init_row;
    end
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
    end else if (!hold) begin
      issued_valid <= issue;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_op <= head_op;
    issued_queue <= head_queue;
    issued_port <= head_port;
    issued_core <= head_core;
    issued_tag <= head_tag;
    issued_entry <= head_entry;
  end

  // Match against the operations due in the result and written registers.
  // A held operation is compared again on every edge, because the
  // operations ahead of it move on while it waits.
  assign compare_queue = hold ? issued_queue : head_queue;
  assign match_ahead = hold ? result_queue == issued_queue : issued_valid && issued_queue == head_queue;
  assign match_write = write_now && result_queue == compare_queue;

  always_ff @(posedge clk) begin
    select_result <= match_ahead;
    select_written <= !match_ahead && match_write;
    select_lower <= !match_ahead && !match_write && !compare_queue[0];
    select_upper <= !match_ahead && !match_write && compare_queue[0];
  end

  // Read the state word, again on every held edge
  assign read_queue = hold ? issued_queue : head_queue;
  assign read_enable = issue || (hold && issued_valid);
  assign state_read_enable[0] = read_enable && !read_queue[0];
  assign state_read_enable[1] = read_enable && read_queue[0];

  // Write the result stage, or zeros while clearing
  always_comb begin
    if (init_done) begin
      state_write_enable[0] = write_now && !result_queue[0];
      state_write_enable[1] = write_now && result_queue[0];
      state_write_row = result_queue[BANK_QUEUE_WIDTH-1:1];
      state_write_data = result_state;
    end else begin
      state_write_enable = 2'b11;
      state_write_row = init_row;
      state_write_data = '0;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_state
    sram_128x64_2p u_state (
      .clk(clk),
      .read_enable(state_read_enable[k]),
      .read_address(read_queue[BANK_QUEUE_WIDTH-1:1]),
      .read_data(state_read_data[k]),
      .write_enable(state_write_enable[k]),
      .write_address(state_write_row),
      .write_data(state_write_data)
    );
  end

  // Update
  bank_state_update u_update (
    .op(issued_op),
    .config_word(issued_entry[14:0]),
    .select_result(select_result),
    .select_written(select_written),
    .select_lower(select_lower),
    .select_upper(select_upper),
    .result_state(result_state),
    .written_state(written_state),
    .lower_state(state_read_data[0]),
    .upper_state(state_read_data[1]),
    .pool_has_one(pool_has_one),
    .pool_has_two(pool_has_two),
    .pool_low(pool_low),
    .pool_high(pool_high),
    .next_state(update_state),
    .ring_address(update_ring_address),
    .ring_read(update_ring_read),
    .ring_write(update_ring_write),
    .node_write(update_node_write),
    .node_address(update_node_address),
    .node_next(update_node_next),
    .take_low(update_take_low),
    .take_high(update_take_high),
    .pop(update_pop),
    .respond(update_respond),
    .status(update_status)
  );

  assign load_result = !hold && issued_valid;
  assign take_low = load_result && update_take_low;
  assign take_high = load_result && update_take_high;

  // Result stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      pop_phase <= POP_REQUEST;
    end else begin
      if (!hold) begin
        result_valid <= issued_valid;
      end
      pop_phase <= pop_phase_next;
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(load_result),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_queue <= issued_queue;
    result_config <= issued_op == BANK_CONFIG;
    result_pop <= update_pop;
    result_respond <= update_respond;
    result_status <= update_status;
    result_port <= issued_port;
    result_core <= issued_core;
    result_tag <= issued_tag;
    result_entry <= issued_entry;
    result_ring_address <= update_ring_address;
    result_ring_read <= update_ring_read;
    result_ring_write <= update_ring_write;
    result_node_write <= update_node_write;
    result_node_address <= update_node_address;
    result_node_next <= update_node_next;
  end

  // Pop sequence: reserve a slot, read the head node, then take its next
  // Each pop of a configuration is an issue of its own, so it waits out the
  // stall as the issue stage does.
  assign pop_waits = !response_room || (result_config && stall_held);
  assign reserve_extra = hold && pop_phase == POP_REQUEST && !pop_waits;
  assign patch_result = hold && pop_phase == POP_NEXT;
  assign last_waiter = result_state.count == 10'd1;

  always_comb begin
    if (!hold) begin
      pop_phase_next = POP_REQUEST;
    end else if (pop_phase == POP_REQUEST && pop_waits) begin
      pop_phase_next = POP_REQUEST;
    end else if (pop_phase == POP_REQUEST) begin
      pop_phase_next = POP_NEXT;
    end else if (result_config && !last_waiter) begin
      pop_phase_next = POP_REQUEST;
    end else begin
      pop_phase_next = POP_FINAL;
    end
  end

  // A configuration takes effect after its last pop
  always_comb begin
    popped_state = result_state;
    popped_state.waiter_head = waiter_next;
    popped_state.count = result_state.count - 1'b1;
    popped_state.waiting = !last_waiter;
    popped_state.empty = last_waiter;
    if (result_config && last_waiter) begin
      popped_state = configured(popped_state, result_entry[14:0]);
    end
  end

  clock_gate u_result_state_gate (
    .clk(clk),
    .enable(load_result || patch_result),
    .test_enable(scan_en),
    .gated_clk(result_state_clk)
  );

  always_ff @(posedge result_state_clk) begin
    result_state <= hold ? popped_state : update_state;
  end

  // Free the popped node, and the spare with the last one
  assign free_valid = reserve_extra || (patch_result && last_waiter);
  assign free_node = reserve_extra ? result_state.waiter_head : result_state.waiter_tail;

  // Written register
  clock_gate u_written_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_state <= result_state;
  end

  // Return reservations of operations that answer nothing themselves
  assign release_slot = write_now && !result_respond;

  // Acknowledge a configuration once it is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= write_now && result_config;
    end
  end

  // Ring access
  assign ring_enable = write_now && (result_ring_read || result_ring_write);
  assign ring_write = result_ring_write;
  assign ring_address = result_ring_address;
  assign ring_data = result_entry;

  // Waiter access: append a node, or read the head for a pop
  assign waiter_enable = reserve_extra || (write_now && result_node_write);
  assign waiter_write = !reserve_extra;
  assign waiter_address = reserve_extra ? result_state.waiter_head : result_node_address;
  assign waiter_data.port = result_port;
  assign waiter_data.core = result_core;
  assign waiter_data.tag = result_tag;
  assign waiter_data.next = result_node_next;

  // Send responses to the access stage, the waiter's ahead of the enqueuer's
  assign access_load = reserve_extra || (patch_result && !result_config) || (write_now && result_respond && !result_pop);
  assign access_from_waiter = reserve_extra;
  assign access_with_entry = !result_config;
  assign access_ring_read = write_now && result_ring_read;
  assign access_status = result_status;
  assign access_port = result_port;
  assign access_core = result_core;
  assign access_tag = result_tag;

endmodule
