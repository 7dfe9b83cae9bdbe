// Queue state update

module bank_state_update
  import qcache_pkg::*;
  import qbank_pkg::*;
(
  input  logic [1:0] op,
  input  logic [14:0] config_word,

  // one-hot source of the newest state
  input  logic select_result,
  input  logic select_written,
  input  logic select_lower,
  input  logic select_upper,
  input  queue_state_t result_state,
  input  queue_state_t written_state,
  input  queue_state_t lower_state,
  input  queue_state_t upper_state,

  // free waiter nodes
  input  logic pool_has_one,
  input  logic pool_has_two,
  input  logic [WAITER_WIDTH-1:0] pool_low,
  input  logic [WAITER_WIDTH-1:0] pool_high,

  output queue_state_t next_state,
  output logic [RING_ADDRESS_WIDTH-1:0] ring_address,
  output logic ring_read,
  output logic ring_write,
  output logic node_write,
  output logic [WAITER_WIDTH-1:0] node_address,
  output logic [WAITER_WIDTH-1:0] node_next,
  output logic take_low,
  output logic take_high,
  output logic pop,
  output logic respond,
  output logic [STATUS_WIDTH-1:0] status
);

  queue_state_t state;
  logic [9:0] mask;
  logic [9:0] head_step;
  logic [9:0] tail_step;
  logic [9:0] count_up;
  logic [9:0] count_down;
  logic fills;
  logic has_entries;

  logic enqueue;
  logic dequeue;
  logic dequeue_nonblocking;
  logic configure;
  logic deliver;
  logic store;
  logic reject_full;
  logic take;
  logic park_first;
  logic park_append;
  logic park;
  logic answer_empty;
  logic apply_config;

  // Select the newest state
  assign state = ({$bits(queue_state_t){select_result}} & result_state)
               | ({$bits(queue_state_t){select_written}} & written_state)
               | ({$bits(queue_state_t){select_lower}} & lower_state)
               | ({$bits(queue_state_t){select_upper}} & upper_state);

  // Step the ring offsets
  for (genvar i = 0; i < 10; i++) begin : g_mask
    assign mask[i] = state.size > 4'(i);
  end

  assign head_step = (state.head + 1'b1) & mask;
  assign tail_step = (state.tail + 1'b1) & mask;
  assign count_up = state.count + 1'b1;
  assign count_down = state.count - 1'b1;

  // Flag a store that fills the ring
  assign fills = state.count == mask;
  assign has_entries = !state.waiting && !state.empty;

  // Decide the action
  assign enqueue = op == BANK_ENQUEUE;
  assign dequeue = op == BANK_DEQUEUE;
  assign dequeue_nonblocking = op == BANK_DEQUEUE_NB;
  assign configure = op == BANK_CONFIG;

  assign deliver = state.enable && enqueue && state.waiting;
  assign store = state.enable && enqueue && !state.waiting && !state.full;
  assign reject_full = state.enable && enqueue && !state.waiting && state.full;
  assign take = state.enable && (dequeue || dequeue_nonblocking) && has_entries;
  assign park_first = state.enable && dequeue && state.empty && pool_has_two;
  assign park_append = state.enable && dequeue && state.waiting && pool_has_one;
  assign park = park_first || park_append;
  assign answer_empty = state.enable && (dequeue || dequeue_nonblocking) && !has_entries && !park;
  assign apply_config = configure && !state.waiting;

  // Build the new state word
  always_comb begin
    next_state = state;
    if (apply_config) begin
      next_state = configured(state, config_word);
    end
    if (store) begin
      next_state.tail = tail_step;
      next_state.count = count_up;
      next_state.empty = 1'b0;
      next_state.full = fills;
    end
    if (take) begin
      next_state.head = head_step;
      next_state.count = count_down;
      next_state.empty = state.count == 10'd1;
      next_state.full = 1'b0;
    end
    if (park_first) begin
      next_state.waiter_head = pool_low;
      next_state.waiter_tail = pool_high;
      next_state.waiting = 1'b1;
      next_state.count = 10'd1;
      next_state.empty = 1'b0;
    end
    if (park_append) begin
      next_state.waiter_tail = pool_low;
      next_state.count = count_up;
    end
  end

  // Address the ring entry
  assign ring_address = (state.base & ~mask) | (enqueue ? state.tail : state.head);
  assign ring_read = take;
  assign ring_write = store;

  // Write the parked dequeue into the old spare, or into a fresh node
  assign node_write = park;
  assign node_address = park_first ? pool_low : state.waiter_tail;
  assign node_next = park_first ? pool_high : pool_low;
  assign take_low = park;
  assign take_high = park_first;

  // Answer the operation
  assign pop = deliver || (configure && state.waiting);
  assign respond = !park && !configure;

  // A configuration answers only the dequeues that it removes
  always_comb begin
    if (configure || !state.enable) begin
      status = STATUS_DISABLED;
    end else if (reject_full) begin
      status = STATUS_FULL;
    end else if (answer_empty) begin
      status = STATUS_EMPTY;
    end else begin
      status = STATUS_DONE;
    end
  end

endmodule
