// Mesh response port register

module response_egress
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // response from the crossbar
  input  logic in_valid,
  input  logic [STATUS_WIDTH-1:0] in_status,
  input  logic [CORE_WIDTH-1:0] in_core,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [ENTRY_WIDTH-1:0] in_entry,
  input  logic in_parity,
  output logic in_ready,

  // mesh response port
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [STATUS_WIDTH-1:0] rsp_status,
  output logic [CORE_WIDTH-1:0] rsp_core,
  output logic [TAG_WIDTH-1:0] rsp_tag,
  output logic [ENTRY_WIDTH-1:0] rsp_entry,
  output logic rsp_parity
);

  localparam int RESPONSE_WIDTH = STATUS_WIDTH + CORE_WIDTH + TAG_WIDTH + ENTRY_WIDTH + 1;

  logic [RESPONSE_WIDTH-1:0] incoming;
  logic [RESPONSE_WIDTH-1:0] output_data;
  logic [RESPONSE_WIDTH-1:0] skid_data;
  logic output_valid;
  logic skid_valid;
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;

  // Parity arrives with the response
  assign incoming = {in_status, in_core, in_tag, in_entry, in_parity};

  // Output register and skid control
  assign output_free = !output_valid | rsp_ready;
  assign output_load = output_free & (skid_valid | in_valid);
  assign skid_load = in_valid & !output_free;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= !output_free | skid_valid | in_valid;
      skid_valid <= skid_valid ? !output_free : skid_load;
    end
  end

  // Output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data <= skid_valid ? skid_data : incoming;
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

  // Valid falls with the reset itself
  assign rsp_valid = output_valid & rst_n;
  assign {rsp_status, rsp_core, rsp_tag, rsp_entry, rsp_parity} = output_data;

endmodule
