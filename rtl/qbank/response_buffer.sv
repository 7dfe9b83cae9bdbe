// Response buffer and output register

module response_buffer
  import qcache_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // response register
  input  logic response_valid,
  input  logic response_port,
  input  logic [STATUS_WIDTH-1:0] response_status,
  input  logic [CORE_WIDTH-1:0] response_core,
  input  logic [TAG_WIDTH-1:0] response_tag,
  input  logic [ENTRY_WIDTH-1:0] response_entry,

  // reservations
  input  logic issue,
  input  logic reserve_extra,
  input  logic release_slot,
  output logic room,

  // responses to the top
  input  logic credit_returned,
  output logic rsp_valid,
  output logic rsp_port,
  output logic [STATUS_WIDTH-1:0] rsp_status,
  output logic [CORE_WIDTH-1:0] rsp_core,
  output logic [TAG_WIDTH-1:0] rsp_tag,
  output logic [ENTRY_WIDTH-1:0] rsp_entry
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(TOP_RESPONSE_DEPTH + 1);
  localparam int WORD_WIDTH = 1 + STATUS_WIDTH + CORE_WIDTH + TAG_WIDTH + ENTRY_WIDTH;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

  logic [WORD_WIDTH-1:0] slot [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [WORD_WIDTH-1:0] head_word;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] committed;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [WORD_WIDTH-1:0] response_word;
  logic [WORD_WIDTH-1:0] send_word;
  logic buffer_empty;
  logic send;
  logic buffer_write;
  logic buffer_read;
  logic output_clk;

  // Admit an operation only with a slot for its response
  assign room = committed < COUNT_WIDTH'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      committed <= '0;
    end else begin
      committed <= committed + COUNT_WIDTH'(issue) + COUNT_WIDTH'(reserve_extra) - COUNT_WIDTH'(send) - COUNT_WIDTH'(release_slot);
    end
  end

  // Send with a credit, oldest first, passing the buffer when it is empty
  assign buffer_empty = occupancy == '0;
  assign send = (credits != '0 || credit_returned) && (response_valid || !buffer_empty);
  assign buffer_write = response_valid && !(send && buffer_empty);
  assign buffer_read = send && !buffer_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_WIDTH'(TOP_RESPONSE_DEPTH);
    end else begin
      credits <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(send);
    end
  end

  // Buffer slots
  assign response_word = {response_port, response_status, response_core, response_tag, response_entry};

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk(clk),
      .enable(buffer_write && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [WORD_WIDTH-1:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= response_word;
    end

    assign slot[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupancy <= occupancy + COUNT_WIDTH'(buffer_write) - COUNT_WIDTH'(buffer_read);
    end
  end

  // Read the oldest slot through a one-hot pointer
  for (genvar b = 0; b < WORD_WIDTH; b++) begin : g_read
    logic [DEPTH-1:0] column;

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      assign column[i] = slot[i][b];
    end

    assign head_word[b] = |(read_select & column);
  end

  // Output register
  assign send_word = buffer_empty ? response_word : head_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {rsp_port, rsp_status, rsp_core, rsp_tag, rsp_entry} <= send_word;
  end

endmodule
