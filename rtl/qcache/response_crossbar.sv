// Response crossbar

module response_crossbar
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank response queue heads
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_port,
  input  logic [BANKS-1:0][STATUS_WIDTH-1:0] bank_status,
  input  logic [BANKS-1:0][CORE_WIDTH-1:0] bank_core,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0] bank_tag,
  input  logic [BANKS-1:0][ENTRY_WIDTH-1:0] bank_entry,
  input  logic [BANKS-1:0] bank_parity,
  output logic [BANKS-1:0] bank_pop,

  // rejection queue heads, one per port
  input  logic [1:0] reject_valid,
  input  logic [1:0][STATUS_WIDTH-1:0] reject_status,
  input  logic [1:0][CORE_WIDTH-1:0] reject_core,
  input  logic [1:0][TAG_WIDTH-1:0] reject_tag,
  input  logic [1:0] reject_parity,
  output wire [1:0] reject_pop,

  // port output stages
  input  logic [1:0] egress_ready,
  output wire [1:0] egress_valid,
  output wire [1:0][STATUS_WIDTH-1:0] egress_status,
  output wire [1:0][CORE_WIDTH-1:0] egress_core,
  output wire [1:0][TAG_WIDTH-1:0] egress_tag,
  output wire [1:0][ENTRY_WIDTH-1:0] egress_entry,
  output wire [1:0] egress_parity
);

  // sources of a port: the four banks, then the port's rejections
  localparam int SOURCES = BANKS + 1;

  wire [1:0][SOURCES-1:0] grant;

  for (genvar port = 0; port < 2; port++) begin : g_port
    wire [SOURCES-1:0] requests;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] port_grant;
    logic [SOURCES-1:0] after_last;
    logic [STATUS_WIDTH-1:0] status;
    logic [CORE_WIDTH-1:0] core;
    logic [TAG_WIDTH-1:0] tag;
    logic [ENTRY_WIDTH-1:0] entry;
    logic parity;

    // Collect the sources that hold a response for this port
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
      assign requests[bank] = egress_ready[port] && bank_valid[bank] && bank_port[bank] == port;
    end
    assign requests[BANKS] = egress_ready[port] & reject_valid[port];

    // Round robin: the lowest source above the last grant, else the lowest of all
    assign masked = requests & after_last;
    assign port_grant = masked != '0 ? masked & (~masked + 1'b1) : requests & (~requests + 1'b1);
    assign grant[port] = port_grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last <= '0;
      end else if (port_grant != '0) begin
        after_last <= ~(port_grant | (port_grant - 1'b1));
      end
    end

    // Select the granted response
    always_comb begin
      status = port_grant[BANKS] ? reject_status[port] : '0;
      core = port_grant[BANKS] ? reject_core[port] : '0;
      tag = port_grant[BANKS] ? reject_tag[port] : '0;
      entry = '0;
      parity = port_grant[BANKS] & reject_parity[port];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (port_grant[bank]) begin
          status = status | bank_status[bank];
          core = core | bank_core[bank];
          tag = tag | bank_tag[bank];
          entry = entry | bank_entry[bank];
          parity = parity | bank_parity[bank];
        end
      end
    end

    assign egress_valid[port] = port_grant != '0;
    assign egress_status[port] = status;
    assign egress_core[port] = core;
    assign egress_tag[port] = tag;
    assign egress_entry[port] = entry;
    assign egress_parity[port] = parity;
    assign reject_pop[port] = port_grant[BANKS];
  end

  assign bank_pop = grant[0][BANKS-1:0] | grant[1][BANKS-1:0];

endmodule
