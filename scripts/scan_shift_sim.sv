// Scan shift simulation
`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic core_clk,
  output logic ahb_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);
  localparam int MAX_LENGTH = 600;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_SHIFTS = MAX_LENGTH + EXTRA_BITS;
  localparam real SHIFT_PERIOD = 10.0;

  logic tick = 1'b0;
  logic core_on = 1'b0;
  logic ahb_on = 1'b0;

  int lengths [CHAINS];
  bit inverted [CHAINS];
  string clocks [CHAINS];
  bit history [CHAINS][MAX_SHIFTS];
  logic samples [CHAINS][MAX_SHIFTS + 1];
  logic held [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int changes [CHAINS];
  int shifts [CHAINS];

  // Gate each clock while the tick is low
  always #(SHIFT_PERIOD / 2) tick = ~tick;
  assign core_clk = tick & core_on;
  assign ahb_clk = tick & ahb_on;

  initial scan_in = '0;

  // Compare scan_out with the bit shifted in a chain length earlier
  task automatic check_outputs(string clock, int shifts);
    for (int c = 0; c < CHAINS; c++) begin
      if (clocks[c] != clock) begin
        if (scan_out[c] !== held[c]) begin
          changes[c]++;
          if (changes[c] <= 3)
            $display("scan_shift: chain %0d (%s) changed to %b while only %s ran", c, clocks[c], scan_out[c], clock);
        end
        continue;
      end
      samples[c][shifts] = scan_out[c];
      if (shifts < lengths[c])
        continue;
      checked[c]++;
      if (scan_out[c] !== (history[c][shifts - lengths[c]] ^ inverted[c])) begin
        mismatches[c]++;
        if (mismatches[c] <= 3)
          $display("scan_shift: chain %0d after %0d shifts reads %b, expected %b", c, shifts, scan_out[c],
            history[c][shifts - lengths[c]] ^ inverted[c]);
      end
    end
  endtask

  function automatic string polarity(bit flip);
    if (flip)
      return "inverted";
    return "true";
  endfunction

  // Find the length and inversion that explain a failing chain
  string measured;

  task automatic measure(input int c, input int count);
    int found_length;
    int found_flip;
    int fits;
    found_length = 0;
    found_flip = 0;
    for (int length = 1; length + EXTRA_BITS / 2 <= count; length++)
      for (int flip = 0; flip < 2; flip++)
        if (found_length == 0) begin
          fits = 1;
          for (int n = length; n <= count; n++)
            if (samples[c][n] !== (history[c][n - length] ^ flip[0]))
              fits = 0;
          if (fits) begin
            found_length = length;
            found_flip = flip;
          end
        end
    if (found_length == 0)
      measured = "no consistent length";
    else
      measured = $sformatf("%0d flops %s", found_length, polarity(found_flip));
  endtask

  // Shift every chain on one clock while the other clock stands still
  task automatic shift_clock(string clock);
    int longest;
    int cycles;
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (clocks[c] == clock && lengths[c] > longest)
        longest = lengths[c];
    if (longest == 0)
      return;
    cycles = longest + EXTRA_BITS;
    $display("scan_shift: shifting %0d bits on %s, longest chain %0d flops", cycles, clock, longest);

    @(negedge tick);
    for (int c = 0; c < CHAINS; c++)
      held[c] = scan_out[c];
    core_on = clock == "core_clk";
    ahb_on = clock == "ahb_clk";
    for (int n = 0; n <= cycles; n++) begin
      if (n > 0) begin
        @(negedge tick);
        check_outputs(clock, n);
      end
      if (n == cycles)
        break;
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = $urandom_range(1);
        scan_in[c] = value;
        if (clocks[c] == clock)
          history[c][n] = value;
      end
      if (n % 200 == 0)
        $display("scan_shift: %0d of %0d shifts on %s", n, cycles, clock);
    end
    for (int c = 0; c < CHAINS; c++)
      if (clocks[c] == clock)
        shifts[c] = cycles;
    core_on = 1'b0;
    ahb_on = 1'b0;
  endtask

  initial begin
    int failed;

    // Read each chain's length, inversion and clock
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int flip;
      string clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), flip) ||
          !$value$plusargs($sformatf("clock%0d=%%s", c), clock)) begin
        $display("scan_shift: FAIL no length, inversion or clock for chain %0d", c);
        $finish;
      end
      lengths[c] = length;
      inverted[c] = flip[0];
      clocks[c] = clock;
      if (lengths[c] < 1 || lengths[c] > MAX_LENGTH || (clocks[c] != "core_clk" && clocks[c] != "ahb_clk")) begin
        $display("scan_shift: FAIL chain %0d has %0d flops on %s", c, lengths[c], clocks[c]);
        $finish;
      end
      checked[c] = 0;
      mismatches[c] = 0;
      changes[c] = 0;
      shifts[c] = 0;
    end

    shift_clock("core_clk");
    shift_clock("ahb_clk");

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = "ok";
      if (mismatches[c] != 0 || checked[c] < EXTRA_BITS || changes[c] != 0) begin
        failed++;
        measure(c, shifts[c]);
        verdict = {"FAIL, shifts as ", measured};
      end
      $display("scan_shift: chain %0d on %s, %0d flops %s, %0d bits checked, %0d mismatches, %0d changes off its clock, %s",
        c, clocks[c], lengths[c], polarity(inverted[c]), checked[c], mismatches[c], changes[c], verdict);
    end
    if (failed == 0)
      $display("scan_shift: PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL in %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule

module scan_shift_qbank #(
  parameter int CHAINS = 8
);

  logic core_clk;
  logic ahb_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .core_clk(core_clk),
    .ahb_clk(ahb_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  qbank dut (
    .clk(core_clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_op('0),
    .req_queue('0),
    .req_port(1'b0),
    .req_core('0),
    .req_tag('0),
    .req_entry('0),
    .rsp_credit(1'b0),
    .stall(1'b0)
  );
endmodule

module scan_shift_qcache #(
  parameter int CHAINS = 48
);

  logic core_clk;
  logic ahb_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .core_clk(core_clk),
    .ahb_clk(ahb_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold the resets released, which test mode passes straight through
  qcache dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(1'b0),
    .req0_opcode('0),
    .req0_handle('0),
    .req0_core('0),
    .req0_tag('0),
    .req0_entry('0),
    .req0_parity('0),
    .req1_valid(1'b0),
    .req1_opcode('0),
    .req1_handle('0),
    .req1_core('0),
    .req1_tag('0),
    .req1_entry('0),
    .req1_parity('0),
    .rsp0_ready(1'b0),
    .rsp1_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1)
  );
endmodule
