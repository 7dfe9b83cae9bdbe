// Mesh request port register

module request_ingress
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  // mesh request port
  input  logic request_valid,
  output logic request_ready,
  input  logic [OPCODE_WIDTH-1:0] request_opcode,
  input  logic [HANDLE_WIDTH-1:0] request_handle,
  input  logic [CORE_WIDTH-1:0] request_core,
  input  logic [TAG_WIDTH-1:0] request_tag,
  input  logic [ENTRY_WIDTH-1:0] request_entry,
  input  logic [1:0] request_parity,

  // port register to the lookup
  output logic port_valid,
  output logic [OPCODE_WIDTH-1:0] port_opcode,
  output logic [HANDLE_WIDTH-1:0] port_handle,
  output logic [CORE_WIDTH-1:0] port_core,
  output logic [TAG_WIDTH-1:0] port_tag,
  output logic [ENTRY_WIDTH-1:0] port_entry,
  output logic [1:0] port_parity,
  input  logic take
);

  localparam int REQUEST_WIDTH = OPCODE_WIDTH + HANDLE_WIDTH + CORE_WIDTH + TAG_WIDTH + ENTRY_WIDTH + 2;

  logic [REQUEST_WIDTH-1:0] incoming;
  logic [REQUEST_WIDTH-1:0] port_data;
  logic [REQUEST_WIDTH-1:0] skid_data;
  logic skid_valid;
  logic ready;
  logic accept;
  logic port_free;
  logic port_load;
  logic skid_load;
  logic port_clock;
  logic skid_clock;

  assign incoming = {request_opcode, request_handle, request_core, request_tag, request_entry, request_parity};

  // Ready falls with the reset itself so that no handshake completes at the reset edge
  assign request_ready = ready & rst_n;

  // Port register and skid control
  assign accept = request_valid & ready;
  assign port_free = !port_valid | take;
  assign port_load = port_free & (skid_valid | accept);
  assign skid_load = accept & !port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= !port_free | skid_valid | accept;
      skid_valid <= skid_valid ? !port_free : skid_load;
      ready <= port_enable & (skid_valid ? port_free : !skid_load);
    end
  end

  // Port register
  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= skid_valid ? skid_data : incoming;
  end

  // Skid buffer
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= incoming;
  end

  assign {port_opcode, port_handle, port_core, port_tag, port_entry, port_parity} = port_data;

endmodule
