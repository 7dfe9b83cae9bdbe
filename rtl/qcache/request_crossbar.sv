// Request crossbar

module request_crossbar
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // check registers of both ports
  input  logic [1:0][BANKS-1:0] check_request,
  input  logic [1:0][1:0] check_op,
  input  logic [1:0][BANK_QUEUE_WIDTH-1:0] check_queue,
  input  logic [1:0][CORE_WIDTH-1:0] check_core,
  input  logic [1:0][TAG_WIDTH-1:0] check_tag,
  input  logic [1:0][ENTRY_WIDTH-1:0] check_entry,
  output logic [1:0] check_granted,

  // queue configuration from the configuration block
  input  logic config_request,
  input  logic [PQUEUE_WIDTH-1:0] config_queue,
  input  logic [CONFIG_ENABLE_BIT:0] config_word,
  output logic config_taken,

  // bank input pins
  output wire [BANKS-1:0] bank_valid,
  output wire [BANKS-1:0][1:0] bank_op,
  output wire [BANKS-1:0][BANK_QUEUE_WIDTH-1:0] bank_queue,
  output wire [BANKS-1:0] bank_port,
  output wire [BANKS-1:0][CORE_WIDTH-1:0] bank_core,
  output wire [BANKS-1:0][TAG_WIDTH-1:0] bank_tag,
  output wire [BANKS-1:0][ENTRY_WIDTH-1:0] bank_entry,
  input  logic [BANKS-1:0] bank_credit
);

  wire [BANKS-1:0] grant0;
  wire [BANKS-1:0] grant1;
  wire [BANKS-1:0] config_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0] credits;
    logic priority1;
    logic credit_available;
    logic config_here;
    logic load;
    logic bank_clock;
    logic valid;
    logic port;
    logic [1:0] op;
    logic [BANK_QUEUE_WIDTH-1:0] queue;
    logic [CORE_WIDTH-1:0] core;
    logic [TAG_WIDTH-1:0] tag;
    logic [ENTRY_WIDTH-1:0] entry;

    // Arbitrate on registered state only
    assign credit_available = credits != '0;
    assign config_here = config_request && config_queue[1:0] == bank;
    assign grant0[bank] = check_request[0][bank] & credit_available & !config_here
                        & (!check_request[1][bank] | !priority1);
    assign grant1[bank] = check_request[1][bank] & credit_available & !config_here
                        & (!check_request[0][bank] | priority1);
    assign config_grant[bank] = config_here & credit_available;
    assign load = grant0[bank] | grant1[bank] | config_grant[bank];

    // Credits and round-robin priority
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 3'(BANK_INPUT_DEPTH);
        priority1 <= 1'b0;
        valid <= 1'b0;
      end else begin
        credits <= credits - 3'(load) + 3'(bank_credit[bank]);
        if (grant0[bank]) begin
          priority1 <= 1'b1;
        end else if (grant1[bank]) begin
          priority1 <= 1'b0;
        end
        valid <= load;
      end
    end

    // Crossbar register
    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      port <= grant1[bank];
      if (grant1[bank]) begin
        op <= check_op[1];
        queue <= check_queue[1];
        core <= check_core[1];
        tag <= check_tag[1];
        entry <= check_entry[1];
      end else if (grant0[bank]) begin
        op <= check_op[0];
        queue <= check_queue[0];
        core <= check_core[0];
        tag <= check_tag[0];
        entry <= check_entry[0];
      end else begin
        op <= BANK_CONFIG;
        queue <= config_queue[PQUEUE_WIDTH-1:2];
        core <= '0;
        tag <= '0;
        entry <= ENTRY_WIDTH'(config_word);
      end
    end

    assign bank_valid[bank] = valid;
    assign bank_port[bank] = port;
    assign bank_op[bank] = op;
    assign bank_queue[bank] = queue;
    assign bank_core[bank] = core;
    assign bank_tag[bank] = tag;
    assign bank_entry[bank] = entry;
  end

  assign check_granted[0] = |grant0;
  assign check_granted[1] = |grant1;
  assign config_taken = |config_grant;

endmodule
