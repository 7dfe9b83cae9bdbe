// Bank response queue

module response_queue
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // bank output pins
  input  logic rsp_valid,
  input  logic rsp_port,
  input  logic [STATUS_WIDTH-1:0] rsp_status,
  input  logic [CORE_WIDTH-1:0] rsp_core,
  input  logic [TAG_WIDTH-1:0] rsp_tag,
  input  logic [ENTRY_WIDTH-1:0] rsp_entry,
  output logic rsp_credit,

  // head to the response crossbar
  output logic head_valid,
  output logic head_port,
  output logic [STATUS_WIDTH-1:0] head_status,
  output logic [CORE_WIDTH-1:0] head_core,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic [ENTRY_WIDTH-1:0] head_entry,
  output logic head_parity,
  input  logic pop
);

  localparam int POINTER_WIDTH = $clog2(TOP_RESPONSE_DEPTH);
  localparam int WIDTH = 1 + STATUS_WIDTH + CORE_WIDTH + TAG_WIDTH + ENTRY_WIDTH + 1;

  wire [WIDTH-1:0] entries [TOP_RESPONSE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] count;
  logic parity;

  // Pointers, count and credit return
  // The bank sends only against a credit, so a write never finds the queue full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      rsp_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(rsp_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + (POINTER_WIDTH + 1)'(rsp_valid) - (POINTER_WIDTH + 1)'(pop);
      rsp_credit <= pop;
    end
  end

  // Add even parity on the way in
  // The parity is stored with the response rather than formed after the
  // response crossbar, where it would follow the head and grant multiplexers
  // in the same cycle.
  assign parity = ^{rsp_status, rsp_core, rsp_tag, rsp_entry};

  // Entries
  for (genvar slot = 0; slot < TOP_RESPONSE_DEPTH; slot++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(rsp_valid && write_pointer == POINTER_WIDTH'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {rsp_port, rsp_status, rsp_core, rsp_tag, rsp_entry, parity};
    end

    assign entries[slot] = entry;
  end

  // Head
  assign head_valid = count != '0;
  assign {head_port, head_status, head_core, head_tag, head_entry, head_parity} = entries[read_pointer];

endmodule
