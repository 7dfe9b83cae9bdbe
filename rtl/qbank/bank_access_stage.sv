// Ring and waiter access stage

module bank_access_stage
  import qcache_pkg::*;
  import qbank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // ring SRAMs
  input  logic ring_enable,
  input  logic ring_write,
  input  logic [RING_ADDRESS_WIDTH-1:0] ring_address,
  input  logic [ENTRY_WIDTH-1:0] ring_data,

  // waiter SRAM
  input  logic waiter_enable,
  input  logic waiter_write,
  input  logic [WAITER_WIDTH-1:0] waiter_address,
  input  waiter_node_t waiter_data,
  output logic [WAITER_WIDTH-1:0] waiter_next,

  // access stage load
  input  logic load,
  input  logic load_from_waiter,
  input  logic load_with_entry,
  input  logic load_ring_read,
  input  logic [STATUS_WIDTH-1:0] load_status,
  input  logic load_port,
  input  logic [CORE_WIDTH-1:0] load_core,
  input  logic [TAG_WIDTH-1:0] load_tag,

  // response register
  output logic response_valid,
  output logic response_port,
  output logic [STATUS_WIDTH-1:0] response_status,
  output logic [CORE_WIDTH-1:0] response_core,
  output logic [TAG_WIDTH-1:0] response_tag,
  output logic [ENTRY_WIDTH-1:0] response_entry
);

  localparam int NODE_PAD = 32 - $bits(waiter_node_t);

  logic [ENTRY_WIDTH-1:0] ring_read_data [RING_BANKS];
  logic [31:0] waiter_word;
  waiter_node_t waiter_read_data;

  logic access_valid;
  logic access_from_waiter;
  logic access_with_entry;
  logic access_ring_read;
  logic [1:0] access_bank;
  logic [STATUS_WIDTH-1:0] access_status;
  logic access_port;
  logic [CORE_WIDTH-1:0] access_core;
  logic [TAG_WIDTH-1:0] access_tag;
  logic access_clk;
  logic response_clk;
  logic [ENTRY_WIDTH-1:0] response_entry_next;

  // Ring SRAMs, interleaved on the low entry address bits
  for (genvar b = 0; b < RING_BANKS; b++) begin : g_ring
    sram_256x64 u_ring (
      .clk(clk),
      .enable(ring_enable && ring_address[1:0] == 2'(b)),
      .write_enable(ring_write),
      .address(ring_address[RING_ADDRESS_WIDTH-1:2]),
      .write_data(ring_data),
      .read_data(ring_read_data[b])
    );
  end

  // Waiter SRAM
  sram_256x32 u_waiters (
    .clk(clk),
    .enable(waiter_enable),
    .write_enable(waiter_write),
    .address(waiter_address),
    .write_data({{NODE_PAD{1'b0}}, waiter_data}),
    .read_data(waiter_word)
  );

  assign waiter_read_data = waiter_word[$bits(waiter_node_t)-1:0];
  assign waiter_next = waiter_read_data.next;

  // Access stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= load;
    end
  end

  clock_gate u_access_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_from_waiter <= load_from_waiter;
    access_with_entry <= load_from_waiter && load_with_entry;
    access_ring_read <= load_ring_read;
    access_bank <= ring_address[1:0];
    access_status <= load_status;
    access_port <= load_port;
    access_core <= load_core;
    access_tag <= load_tag;
  end

  // Response register. A delivered entry is still in the result stage,
  // which holds the completing enqueue until its state is written.
  always_comb begin
    if (access_ring_read) begin
      response_entry_next = ring_read_data[access_bank];
    end else if (access_with_entry) begin
      response_entry_next = ring_data;
    end else begin
      response_entry_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= access_valid;
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_port <= access_from_waiter ? waiter_read_data.port : access_port;
    response_core <= access_from_waiter ? waiter_read_data.core : access_core;
    response_tag <= access_from_waiter ? waiter_read_data.tag : access_tag;
    response_status <= access_status;
    response_entry <= response_entry_next;
  end

endmodule
