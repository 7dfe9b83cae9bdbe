// Per-core address-space register file

module address_space_file
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // write port from the configuration block
  input  logic write_enable,
  input  logic [CORE_WIDTH-1:0] write_core,
  input  logic [ASID_WIDTH-1:0] write_asid,

  // read ports, one per request port; port 0 also serves register reads
  input  logic [1:0][CORE_WIDTH-1:0] read_core,
  input  logic access_read,
  input  logic [CORE_WIDTH-1:0] access_core,
  output logic [1:0][ASID_WIDTH-1:0] read_asid
);

  // The registers have no reset; the configuration block clears them after core reset
  wire [ASID_WIDTH-1:0] asid [CORES];
  logic [CORE_WIDTH-1:0] port0_core;

  // Per-core registers
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic core_clock;
    logic [ASID_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && write_core == CORE_WIDTH'(core)),
      .test_enable(scan_en),
      .gated_clk(core_clock)
    );

    always_ff @(posedge core_clock) begin
      value <= write_asid;
    end

    assign asid[core] = value;
  end

  // Read through an AND-OR over one-hot selects, which maps to about half
  // the cells of a 128-way mux tree in this library.
  assign port0_core = access_read ? access_core : read_core[0];

  always_comb begin
    read_asid = '0;
    for (int core = 0; core < CORES; core++) begin
      if (port0_core == CORE_WIDTH'(core)) begin
        read_asid[0] = read_asid[0] | asid[core];
      end
      if (read_core[1] == CORE_WIDTH'(core)) begin
        read_asid[1] = read_asid[1] | asid[core];
      end
    end
  end

endmodule
