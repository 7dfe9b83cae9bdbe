// Port rejection queue

module rejection_queue
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // rejections from the check stage
  input  logic write,
  input  logic [STATUS_WIDTH-1:0] write_status,
  input  logic [CORE_WIDTH-1:0] write_core,
  input  logic [TAG_WIDTH-1:0] write_tag,
  output logic room,

  // head to the response crossbar
  output logic head_valid,
  output logic [STATUS_WIDTH-1:0] head_status,
  output logic [CORE_WIDTH-1:0] head_core,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic head_parity,
  input  logic pop
);

  // Two entries let rejections stream at one a cycle against a registered room flag
  localparam int DEPTH = 2;
  localparam int WIDTH = STATUS_WIDTH + CORE_WIDTH + TAG_WIDTH + 1;

  wire [WIDTH-1:0] entries [DEPTH];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic parity;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(write) - 2'(pop);
    end
  end

  assign room = count != 2'(DEPTH);
  assign head_valid = count != '0;

  // Add even parity over the fields that a rejection carries
  assign parity = ^{write_status, write_core, write_tag};

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == 1'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {write_status, write_core, write_tag, parity};
    end

    assign entries[slot] = entry;
  end

  assign {head_status, head_core, head_tag, head_parity} = entries[read_pointer];

endmodule
