// Queue bank partition

module qbank
  import qcache_pkg::*;
#(
  parameter int RESP_DEPTH = 20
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

  // body to be written

endmodule
