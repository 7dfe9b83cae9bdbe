// Bank input queue

module bank_input_queue
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // requests from the crossbar
  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [BANK_QUEUE_WIDTH-1:0] req_queue,
  input  logic req_port,
  input  logic [CORE_WIDTH-1:0] req_core,
  input  logic [TAG_WIDTH-1:0] req_tag,
  input  logic [ENTRY_WIDTH-1:0] req_entry,
  output logic req_credit,

  // oldest request
  input  logic issue,
  output logic head_valid,
  output logic [1:0] head_op,
  output logic [BANK_QUEUE_WIDTH-1:0] head_queue,
  output logic head_port,
  output logic [CORE_WIDTH-1:0] head_core,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic [ENTRY_WIDTH-1:0] head_entry
);

  localparam int POINTER_WIDTH = $clog2(BANK_INPUT_DEPTH);
  localparam int SLOT_WIDTH = 2 + BANK_QUEUE_WIDTH + 1 + CORE_WIDTH + TAG_WIDTH + ENTRY_WIDTH;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(BANK_INPUT_DEPTH - 1);

  logic [SLOT_WIDTH-1:0] slot [BANK_INPUT_DEPTH];
  logic [BANK_INPUT_DEPTH-1:0] slot_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] occupancy;

  // Store each arrival in its own slot
  for (genvar i = 0; i < BANK_INPUT_DEPTH; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk(clk),
      .enable(req_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [SLOT_WIDTH-1:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= {req_op, req_queue, req_port, req_core, req_tag, req_entry};
    end

    assign slot[i] = word;
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      req_credit <= 1'b0;
    end else begin
      if (req_valid) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_WIDTH + 1)'(req_valid) - (POINTER_WIDTH + 1)'(issue);
      req_credit <= issue;
    end
  end

  // Present the oldest request
  assign head_valid = occupancy != '0;
  assign {head_op, head_queue, head_port, head_core, head_tag, head_entry} = slot[read_pointer];

endmodule
