// Queue bank partition

module qbank
  import qcache_pkg::*;
#(
  parameter int RESP_DEPTH = 22
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // requests from the crossbar
  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [BANK_QUEUE_WIDTH-1:0] req_queue,
  input  logic req_port,
  input  logic [CORE_WIDTH-1:0] req_core,
  input  logic [TAG_WIDTH-1:0] req_tag,
  input  logic [ENTRY_WIDTH-1:0] req_entry,
  output logic req_credit,

  // responses to the top
  output logic rsp_valid,
  output logic rsp_port,
  output logic [STATUS_WIDTH-1:0] rsp_status,
  output logic [CORE_WIDTH-1:0] rsp_core,
  output logic [TAG_WIDTH-1:0] rsp_tag,
  output logic [ENTRY_WIDTH-1:0] rsp_entry,
  input  logic rsp_credit,

  // configuration, alarm and status
  output logic config_ack,
  input  logic stall,
  output logic init_done
);

  import qbank_pkg::*;

  logic reset_n;
  logic stall_held;
  logic credit_returned;

  logic issue;
  logic head_valid;
  logic [1:0] head_op;
  logic [BANK_QUEUE_WIDTH-1:0] head_queue;
  logic head_port;
  logic [CORE_WIDTH-1:0] head_core;
  logic [TAG_WIDTH-1:0] head_tag;
  logic [ENTRY_WIDTH-1:0] head_entry;

  logic response_room;
  logic reserve_extra;
  logic release_slot;

  logic pool_has_one;
  logic pool_has_two;
  logic [WAITER_WIDTH-1:0] pool_low;
  logic [WAITER_WIDTH-1:0] pool_high;
  logic take_low;
  logic take_high;
  logic free_valid;
  logic [WAITER_WIDTH-1:0] free_node;

  logic ring_enable;
  logic ring_write;
  logic [RING_ADDRESS_WIDTH-1:0] ring_address;
  logic [ENTRY_WIDTH-1:0] ring_data;
  logic waiter_enable;
  logic waiter_write;
  logic [WAITER_WIDTH-1:0] waiter_address;
  waiter_node_t waiter_data;
  logic [WAITER_WIDTH-1:0] waiter_next;

  logic access_load;
  logic access_from_waiter;
  logic access_with_entry;
  logic access_ring_read;
  logic [STATUS_WIDTH-1:0] access_status;
  logic access_port;
  logic [CORE_WIDTH-1:0] access_core;
  logic [TAG_WIDTH-1:0] access_tag;

  logic response_valid;
  logic response_port;
  logic [STATUS_WIDTH-1:0] response_status;
  logic [CORE_WIDTH-1:0] response_core;
  logic [TAG_WIDTH-1:0] response_tag;
  logic [ENTRY_WIDTH-1:0] response_entry;

  // Partition reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // Register the alarm and the returned credits at the boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_held <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      stall_held <= stall;
      credit_returned <= rsp_credit;
    end
  end

  // Input queue
  bank_input_queue u_input_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_queue(req_queue),
    .req_port(req_port),
    .req_core(req_core),
    .req_tag(req_tag),
    .req_entry(req_entry),
    .req_credit(req_credit),
    .issue(issue),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_queue(head_queue),
    .head_port(head_port),
    .head_core(head_core),
    .head_tag(head_tag),
    .head_entry(head_entry)
  );

  // State pipeline
  bank_pipeline u_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_queue(head_queue),
    .head_port(head_port),
    .head_core(head_core),
    .head_tag(head_tag),
    .head_entry(head_entry),
    .issue(issue),
    .stall_held(stall_held),
    .response_room(response_room),
    .reserve_extra(reserve_extra),
    .release_slot(release_slot),
    .pool_has_one(pool_has_one),
    .pool_has_two(pool_has_two),
    .pool_low(pool_low),
    .pool_high(pool_high),
    .take_low(take_low),
    .take_high(take_high),
    .free_valid(free_valid),
    .free_node(free_node),
    .ring_enable(ring_enable),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_data(ring_data),
    .waiter_enable(waiter_enable),
    .waiter_write(waiter_write),
    .waiter_address(waiter_address),
    .waiter_data(waiter_data),
    .waiter_next(waiter_next),
    .access_load(access_load),
    .access_from_waiter(access_from_waiter),
    .access_with_entry(access_with_entry),
    .access_ring_read(access_ring_read),
    .access_status(access_status),
    .access_port(access_port),
    .access_core(access_core),
    .access_tag(access_tag),
    .config_ack(config_ack),
    .init_done(init_done)
  );

  // Waiter node pool
  waiter_allocator u_waiter_allocator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .take_low(take_low),
    .take_high(take_high),
    .free_valid(free_valid),
    .free_node(free_node),
    .has_one(pool_has_one),
    .has_two(pool_has_two),
    .low_node(pool_low),
    .high_node(pool_high)
  );

  // Ring and waiter access
  bank_access_stage u_access_stage (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .ring_enable(ring_enable),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_data(ring_data),
    .waiter_enable(waiter_enable),
    .waiter_write(waiter_write),
    .waiter_address(waiter_address),
    .waiter_data(waiter_data),
    .waiter_next(waiter_next),
    .load(access_load),
    .load_from_waiter(access_from_waiter),
    .load_with_entry(access_with_entry),
    .load_ring_read(access_ring_read),
    .load_status(access_status),
    .load_port(access_port),
    .load_core(access_core),
    .load_tag(access_tag),
    .response_valid(response_valid),
    .response_port(response_port),
    .response_status(response_status),
    .response_core(response_core),
    .response_tag(response_tag),
    .response_entry(response_entry)
  );

  // Response buffer and output register
  response_buffer #(
    .DEPTH(RESP_DEPTH)
  ) u_response_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .response_valid(response_valid),
    .response_port(response_port),
    .response_status(response_status),
    .response_core(response_core),
    .response_tag(response_tag),
    .response_entry(response_entry),
    .issue(issue),
    .reserve_extra(reserve_extra),
    .release_slot(release_slot),
    .room(response_room),
    .credit_returned(credit_returned),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_status(rsp_status),
    .rsp_core(rsp_core),
    .rsp_tag(rsp_tag),
    .rsp_entry(rsp_entry)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
