// Queue cache top level

module qcache
  import qcache_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ahb_clk,
  input  logic ahb_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // mesh request port 0
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [OPCODE_WIDTH-1:0] req0_opcode,
  input  logic [HANDLE_WIDTH-1:0] req0_handle,
  input  logic [CORE_WIDTH-1:0] req0_core,
  input  logic [TAG_WIDTH-1:0] req0_tag,
  input  logic [ENTRY_WIDTH-1:0] req0_entry,
  input  logic [1:0] req0_parity,

  // mesh request port 1
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [OPCODE_WIDTH-1:0] req1_opcode,
  input  logic [HANDLE_WIDTH-1:0] req1_handle,
  input  logic [CORE_WIDTH-1:0] req1_core,
  input  logic [TAG_WIDTH-1:0] req1_tag,
  input  logic [ENTRY_WIDTH-1:0] req1_entry,
  input  logic [1:0] req1_parity,

  // mesh response port 0
  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [STATUS_WIDTH-1:0] rsp0_status,
  output logic [CORE_WIDTH-1:0] rsp0_core,
  output logic [TAG_WIDTH-1:0] rsp0_tag,
  output logic [ENTRY_WIDTH-1:0] rsp0_entry,
  output logic rsp0_parity,

  // mesh response port 1
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [STATUS_WIDTH-1:0] rsp1_status,
  output logic [CORE_WIDTH-1:0] rsp1_core,
  output logic [TAG_WIDTH-1:0] rsp1_tag,
  output logic [ENTRY_WIDTH-1:0] rsp1_entry,
  output logic rsp1_parity,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  // body to be written

endmodule
