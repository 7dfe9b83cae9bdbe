// Handle lookup and request check

module handle_lookup
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // port register
  input  logic port_valid,
  input  logic [OPCODE_WIDTH-1:0] port_opcode,
  input  logic [HANDLE_WIDTH-1:0] port_handle,
  input  logic [CORE_WIDTH-1:0] port_core,
  input  logic [TAG_WIDTH-1:0] port_tag,
  input  logic [ENTRY_WIDTH-1:0] port_entry,
  input  logic [1:0] port_parity,
  output logic take,

  // address-space ID of the port register's core
  input  logic [ASID_WIDTH-1:0] port_asid,

  // handle table SRAM
  output logic table_enable,
  output logic table_write,
  output logic [HANDLE_WIDTH-1:0] table_address,
  output logic [TABLE_WIDTH-1:0] table_write_data,
  input  logic [TABLE_WIDTH-1:0] table_read_data,

  // configuration block
  input  logic access_pause,
  input  logic access_write,
  input  logic [HANDLE_WIDTH-1:0] access_address,
  input  logic [TABLE_WIDTH-1:0] access_data,
  input  logic hold,
  output logic empty,
  output logic header_error,
  output logic [CORE_WIDTH-1:0] header_error_core,
  output logic [TAG_WIDTH-1:0] header_error_tag,
  output logic [HANDLE_WIDTH-1:0] header_error_handle,

  // check register to the request crossbar
  output logic [BANKS-1:0] check_request,
  output logic [1:0] check_op,
  output logic [BANK_QUEUE_WIDTH-1:0] check_queue,
  output logic [CORE_WIDTH-1:0] check_core,
  output logic [TAG_WIDTH-1:0] check_tag,
  output logic [ENTRY_WIDTH-1:0] check_entry,
  input  logic check_granted,

  // rejections to the response path
  output logic reject_write,
  output logic [STATUS_WIDTH-1:0] reject_status,
  output logic [CORE_WIDTH-1:0] reject_core,
  output logic [TAG_WIDTH-1:0] reject_tag,
  input  logic reject_room
);

  // lookup stage, beside the table SRAM
  logic lookup_valid;
  logic lookup_fresh;
  logic lookup_header_error;
  logic lookup_entry_error;
  logic lookup_bad_opcode;
  logic [1:0] lookup_op;
  logic [HANDLE_WIDTH-1:0] lookup_handle;
  logic [CORE_WIDTH-1:0] lookup_core;
  logic [TAG_WIDTH-1:0] lookup_tag;
  logic [ENTRY_WIDTH-1:0] lookup_entry;
  logic [ASID_WIDTH-1:0] lookup_asid;
  logic lookup_clock;

  // port register decode
  logic port_header_error;
  logic port_entry_error;
  logic port_bad_opcode;
  logic [1:0] port_op;

  // check
  logic table_parity_error;
  logic table_permitted;
  logic denied;
  logic reject;
  logic check_valid;
  logic check_free;
  logic check_load;
  logic check_clock;
  logic lookup_leaves;
  logic reread;

  // Decode the port register
  assign port_header_error = ^{port_opcode, port_handle, port_core, port_tag, port_parity[1]};
  assign port_entry_error = ^{port_entry, port_parity[0]};

  always_comb begin
    port_bad_opcode = 1'b0;
    case (port_opcode)
      OP_ENQUEUE: port_op = BANK_ENQUEUE;
      OP_DEQUEUE: port_op = BANK_DEQUEUE;
      OP_DEQUEUE_NB: port_op = BANK_DEQUEUE_NB;
      default: begin
        port_op = BANK_ENQUEUE;
        port_bad_opcode = 1'b1;
      end
    endcase
  end

  // Advance the stages
  assign check_valid = |check_request;
  assign check_free = !check_valid | check_granted;
  assign lookup_leaves = lookup_valid & (lookup_header_error | (lookup_fresh & check_free & reject_room));
  assign take = port_valid & !access_pause & !hold & (!lookup_valid | lookup_leaves);
  assign reread = lookup_valid & !lookup_leaves;

  // Drive the table SRAM
  // A held lookup reads its handle again in every cycle, because the SRAM
  // output is valid only in the cycle after a read.
  assign table_enable = access_pause | take | reread;
  assign table_write = access_pause & access_write;
  assign table_write_data = access_data;

  always_comb begin
    if (access_pause) begin
      table_address = access_address;
    end else if (reread) begin
      table_address = lookup_handle;
    end else begin
      table_address = port_handle;
    end
  end

  // Lookup stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else begin
      lookup_valid <= take | reread;
      lookup_fresh <= !access_pause & (take | reread);
    end
  end

  // Lookup stage data
  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_header_error <= port_header_error;
    lookup_entry_error <= port_entry_error;
    lookup_bad_opcode <= port_bad_opcode;
    lookup_op <= port_op;
    lookup_handle <= port_handle;
    lookup_core <= port_core;
    lookup_tag <= port_tag;
    lookup_entry <= port_entry;
    lookup_asid <= port_asid;
  end

  // Check the table entry
  assign table_parity_error = ^table_read_data[TABLE_PARITY_BIT:0];
  assign table_permitted = lookup_op == BANK_ENQUEUE ? table_read_data[TABLE_ENQ_BIT] : table_read_data[TABLE_DEQ_BIT];
  assign denied = !table_read_data[TABLE_VALID_BIT] | table_parity_error | !table_permitted
                | table_read_data[TABLE_ASID_LSB +: ASID_WIDTH] != lookup_asid;
  assign reject = lookup_bad_opcode | lookup_entry_error | denied;

  always_comb begin
    if (lookup_bad_opcode) begin
      reject_status = STATUS_BAD_OPCODE;
    end else if (lookup_entry_error) begin
      reject_status = STATUS_PARITY;
    end else begin
      reject_status = STATUS_DENIED;
    end
  end

  // Report header parity errors
  assign header_error = lookup_valid & lookup_header_error;
  assign header_error_core = lookup_core;
  assign header_error_tag = lookup_tag;
  assign header_error_handle = lookup_handle;

  // Send rejections to the response path
  assign reject_write = lookup_leaves & !lookup_header_error & reject;
  assign reject_core = lookup_core;
  assign reject_tag = lookup_tag;

  // Check register flags
  assign check_load = lookup_leaves & !lookup_header_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_request <= '0;
    end else if (check_load) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        check_request[bank] <= !reject && table_read_data[TABLE_QUEUE_LSB +: 2] == 2'(bank);
      end
    end else if (check_granted) begin
      check_request <= '0;
    end
  end

  // Check register data
  clock_gate u_check_gate (
    .clk(clk),
    .enable(check_load),
    .test_enable(scan_en),
    .gated_clk(check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_op <= lookup_op;
    check_queue <= table_read_data[TABLE_QUEUE_LSB + 2 +: BANK_QUEUE_WIDTH];
    check_core <= lookup_core;
    check_tag <= lookup_tag;
    check_entry <= lookup_entry;
  end

  assign empty = !lookup_valid & !check_valid;

endmodule
