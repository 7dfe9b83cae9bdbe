// Scan shift simulation
`timescale 1ns/1ps

module scan_shift_sim;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 600;
  localparam int EXTRA_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  bit history [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  qbank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Compare scan_out with the bit shifted in a chain length earlier
  // Every SDFH stage inverts, so a chain of odd length returns the pattern
  // inverted.
  task automatic check_outputs(int edge_count);
    for (int c = 0; c < CHAINS; c++) begin
      int source;
      bit expected;
      source = edge_count - lengths[c];
      if (source < 0)
        continue;
      expected = history[c][source] ^ lengths[c][0];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        mismatches[c]++;
        if (mismatches[c] <= 3)
          $display("scan_shift: chain %0d after %0d shifts reads %b, expected %b", c, edge_count, scan_out[c], expected);
      end
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", c);
      if ($value$plusargs(name, length))
        lengths[c] = length;
      else begin
        $display("scan_shift: FAIL no length for chain %0d", c);
        $finish;
      end
      if (lengths[c] > longest)
        longest = lengths[c];
      checked[c] = 0;
      mismatches[c] = 0;
    end
    cycles = longest + EXTRA_BITS;
    $display("scan_shift: shifting %0d bits through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n > 0)
        check_outputs(n);
      for (int c = 0; c < CHAINS; c++) begin
        history[c][n] = $urandom_range(1);
        scan_in[c] = history[c][n];
      end
      if (n % 100 == 0)
        $display("scan_shift: %0d of %0d shifts", n, cycles);
    end
    @(negedge clk);
    check_outputs(cycles);

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("scan_shift: chain %0d, %0d flops, %s, %0d bits checked, %0d mismatches", c, lengths[c],
          lengths[c][0] ? "inverted" : "true", checked[c], mismatches[c]);
        if (mismatches[c] != 0 || checked[c] < EXTRA_BITS)
          failed++;
      end
      if (failed == 0)
        $display("scan_shift: PASS");
      else
        $display("scan_shift: FAIL in %0d chains", failed);
    end
    $finish;
  end
endmodule
