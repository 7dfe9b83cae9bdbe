// Queue bank definitions

package qbank_pkg;

  localparam int STATE_ROW_WIDTH = 7;
  localparam int RING_ADDRESS_WIDTH = 10;
  localparam int RING_BANKS = 4;
  localparam int WAITER_WIDTH = 8;
  localparam int WAITER_NODES = 256;

  // While waiting is set the ring is empty and count holds the number of
  // parked dequeues. Otherwise count holds the entries modulo 1024, and the
  // empty and full flags are kept with the word so that the update decides
  // without comparing the count.
  typedef struct packed {
    logic enable;
    logic waiting;
    logic [WAITER_WIDTH-1:0] waiter_tail;
    logic [WAITER_WIDTH-1:0] waiter_head;
    logic empty;
    logic full;
    logic [9:0] count;
    logic [9:0] tail;
    logic [9:0] head;
    logic [3:0] size;
    logic [9:0] base;
  } queue_state_t;

  // Parked dequeue, linked to the next node of its list
  typedef struct packed {
    logic port;
    logic [6:0] core;
    logic [12:0] tag;
    logic [WAITER_WIDTH-1:0] next;
  } waiter_node_t;

  // Apply a queue configuration word
  function automatic queue_state_t configured(queue_state_t state, logic [14:0] config_word);
    queue_state_t result;
    result = state;
    result.base = config_word[qcache_pkg::CONFIG_BASE_LSB +: 10];
    result.size = config_word[qcache_pkg::CONFIG_SIZE_LSB +: 4];
    result.enable = config_word[qcache_pkg::CONFIG_ENABLE_BIT];
    result.head = '0;
    result.tail = '0;
    result.count = '0;
    result.empty = 1'b1;
    result.full = 1'b0;
    result.waiting = 1'b0;
    return result;
  endfunction

endpackage
