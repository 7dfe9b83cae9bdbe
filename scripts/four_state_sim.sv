// Four-state reset simulation
`timescale 1ns/1ps

module four_state_sim;
  localparam real CORE_PERIOD = 1.111;
  localparam real AHB_PERIOD = 2.5;
  localparam real RESET_NS = 20.0;
  localparam int CLEAR_LIMIT = 2100;
  localparam int HELD_CYCLES = 2400;
  localparam int FREE_CYCLES = 100;
  localparam int SHIFT_CYCLES = 700;
  localparam int SCAN_SAMPLES = 32;
  localparam int FUNCTIONAL_OUTPUTS = 6;
  localparam int CHECKED_OUTPUTS = 54;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Every input is known from the start, and only the state is left unknown.
  logic [47:0] scan_in = '0;
  logic req_valid = 1'b0;
  logic [2:0] req_opcode = '0;
  logic [10:0] req_handle = '0;
  logic [6:0] req_core = '0;
  logic [12:0] req_tag = '0;
  logic [63:0] req_entry = '0;
  logic [1:0] req_parity = '0;
  logic rsp_ready = 1'b0;

  wire [47:0] scan_out;
  wire req0_ready;
  wire req1_ready;
  wire rsp0_valid;
  wire rsp1_valid;
  wire [2:0] rsp0_status;
  wire [2:0] rsp1_status;
  wire [6:0] rsp0_core;
  wire [6:0] rsp1_core;
  wire [12:0] rsp0_tag;
  wire [12:0] rsp1_tag;
  wire [63:0] rsp0_entry;
  wire [63:0] rsp1_entry;
  wire rsp0_parity;
  wire rsp1_parity;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  qcache dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid),
    .req0_ready(req0_ready),
    .req0_opcode(req_opcode),
    .req0_handle(req_handle),
    .req0_core(req_core),
    .req0_tag(req_tag),
    .req0_entry(req_entry),
    .req0_parity(req_parity),
    .req1_valid(req_valid),
    .req1_ready(req1_ready),
    .req1_opcode(req_opcode),
    .req1_handle(req_handle),
    .req1_core(req_core),
    .req1_tag(req_tag),
    .req1_entry(req_entry),
    .req1_parity(req_parity),
    .rsp0_valid(rsp0_valid),
    .rsp0_ready(rsp_ready),
    .rsp0_status(rsp0_status),
    .rsp0_core(rsp0_core),
    .rsp0_tag(rsp0_tag),
    .rsp0_entry(rsp0_entry),
    .rsp0_parity(rsp0_parity),
    .rsp1_valid(rsp1_valid),
    .rsp1_ready(rsp_ready),
    .rsp1_status(rsp1_status),
    .rsp1_core(rsp1_core),
    .rsp1_tag(rsp1_tag),
    .rsp1_entry(rsp1_entry),
    .rsp1_parity(rsp1_parity),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0000_0000),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // The AHB clock starts at an odd phase so that the two clocks drift.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
  end

  bit core_checking = 1'b0;
  bit ahb_checking = 1'b0;
  bit scan_checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int unknown_count [CHECKED_OUTPUTS];
  string output_name [CHECKED_OUTPUTS];

  // Name the outputs in their order of sampling
  initial begin
    output_name[0] = "req0_ready";
    output_name[1] = "req1_ready";
    output_name[2] = "rsp0_valid";
    output_name[3] = "rsp1_valid";
    output_name[4] = "ahb_hreadyout";
    output_name[5] = "ahb_hresp";
    for (int i = 0; i < 48; i++) output_name[6 + i] = $sformatf("scan_out[%0d]", i);
    for (int i = 0; i < CHECKED_OUTPUTS; i++) unknown_count[i] = 0;
  end

  // Count one output bit that is X or Z
  function automatic void check_bit(int index, logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      unknown_count[index]++;
      if (unknowns <= REPORT_LIMIT) $display("four_state: %s is %b at %0.3f ns", output_name[index], value, $realtime);
    end
  endfunction

  // Sample the core side before each edge
  // scan_out is defined only in test mode, so it is sampled after a shift.
  always @(posedge core_clk) begin
    if (core_checking) begin
      check_bit(0, req0_ready);
      check_bit(1, req1_ready);
      check_bit(2, rsp0_valid);
      check_bit(3, rsp1_valid);
    end
    if (scan_checking) begin
      for (int i = 0; i < 48; i++) check_bit(6 + i, scan_out[i]);
    end
  end

  // Sample the AHB side before each edge
  always @(posedge ahb_clk) begin
    if (ahb_checking) begin
      check_bit(4, ahb_hreadyout);
      check_bit(5, ahb_hresp);
    end
  end

  initial begin
    int ready_cycle;
    int failures;
    ready_cycle = -1;
    failures = 0;
    $display("four_state: both resets held for %0.1f ns from time 0, with every flop and memory unknown",
             RESET_NS);

    // Release both resets between clock edges
    #(RESET_NS);
    ahb_rst_n = 1'b1;
    @(posedge ahb_clk);
    ahb_checking = 1'b1;
    #(0.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checking = 1'b1;
    $display("four_state: resets released, checking %0d functional control outputs", FUNCTIONAL_OUTPUTS);

    // Hold egress off through the clear, so that a valid must keep its own value
    for (int n = 1; n <= HELD_CYCLES; n++) begin
      @(posedge core_clk);
      if (ready_cycle < 0 && req0_ready === 1'b1 && req1_ready === 1'b1) begin
        ready_cycle = n;
        $display("four_state: request ports ready %0d cycles after the core reset", n);
      end
      if (n % 500 == 0) $display("four_state: %0d of %0d cycles, %0d unknown so far", n, HELD_CYCLES, unknowns);
    end

    // Open egress
    rsp_ready = 1'b1;
    repeat (FREE_CYCLES) @(posedge core_clk);
    core_checking = 1'b0;
    ahb_checking = 1'b0;
    if (ahb_hreadyout !== 1'b1) begin
      $display("four_state: ahb_hreadyout is %b after reset", ahb_hreadyout);
      failures++;
    end

    // Shift known data through every chain in test mode
    $display("four_state: test mode, shifting zeros for %0d cycles", SHIFT_CYCLES);
    #(0.3 * CORE_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    $display("four_state: checking the 48 scan outputs for %0d cycles", SCAN_SAMPLES);
    scan_checking = 1'b1;
    repeat (SCAN_SAMPLES) @(posedge core_clk);
    scan_checking = 1'b0;

    // Report each output that was unknown
    for (int i = 0; i < CHECKED_OUTPUTS; i++) begin
      if (unknown_count[i] > 0) $display("four_state: %s unknown in %0d samples", output_name[i], unknown_count[i]);
    end
    if (ready_cycle < 0 || ready_cycle > CLEAR_LIMIT + 2) begin
      $display("four_state: the request ports did not become ready within %0d cycles", CLEAR_LIMIT);
      failures++;
    end
    $display("four_state: %0d functional outputs after reset and 48 scan outputs in test mode, %0d samples, %0d unknown",
             FUNCTIONAL_OUTPUTS, samples, unknowns);
    if (unknowns == 0 && failures == 0) $display("four_state: PASS");
    else $display("four_state: FAIL");
    $finish;
  end

endmodule
