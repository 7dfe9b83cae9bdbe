// Waiter node allocator

module waiter_allocator
  import qbank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic take_low,
  input  logic take_high,
  input  logic free_valid,
  input  logic [WAITER_WIDTH-1:0] free_node,

  output logic has_one,
  output logic has_two,
  output logic [WAITER_WIDTH-1:0] low_node,
  output logic [WAITER_WIDTH-1:0] high_node
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = WAITER_NODES / GROUPS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int MEMBER_WIDTH = $clog2(GROUP_SIZE);
  localparam int TOTAL_WIDTH = $clog2(WAITER_NODES) + 1;

  logic [WAITER_NODES-1:0] free_map;
  logic [WAITER_NODES-1:0] taken;
  logic [WAITER_NODES-1:0] freed;
  logic map_clk;
  logic [TOTAL_WIDTH-1:0] free_total;

  logic [GROUPS-1:0] low_group;
  logic [GROUP_SIZE-1:0] low_member;
  logic [GROUPS-1:0] high_group;
  logic [GROUP_SIZE-1:0] high_member;
  logic [GROUPS-1:0] free_group;
  logic [GROUP_SIZE-1:0] free_member;

  // Find a free node from each end, so a first park gets two at once
  priority_encoder #(
    .WIDTH(WAITER_NODES),
    .HIGHEST(1'b0)
  ) u_low (
    .request(free_map),
    .index(low_node)
  );

  priority_encoder #(
    .WIDTH(WAITER_NODES),
    .HIGHEST(1'b1)
  ) u_high (
    .request(free_map),
    .index(high_node)
  );

  // Decode the taken and freed nodes in two halves
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign low_group[g] = low_node[WAITER_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(g);
    assign high_group[g] = high_node[WAITER_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(g);
    assign free_group[g] = free_valid && free_node[WAITER_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(g);
  end

  for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_member
    assign low_member[j] = low_node[MEMBER_WIDTH-1:0] == MEMBER_WIDTH'(j);
    assign high_member[j] = high_node[MEMBER_WIDTH-1:0] == MEMBER_WIDTH'(j);
    assign free_member[j] = free_node[MEMBER_WIDTH-1:0] == MEMBER_WIDTH'(j);
  end

  // The takes arrive late from the update, so they gate the decoded nodes last
  for (genvar g = 0; g < GROUPS; g++) begin : g_mark
    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_node
      assign taken[g*GROUP_SIZE+j] = (take_low && low_group[g] && low_member[j]) || (take_high && high_group[g] && high_member[j]);
      assign freed[g*GROUP_SIZE+j] = free_group[g] && free_member[j];
    end
  end

  // Free map, all free after reset
  clock_gate u_map_gate (
    .clk(clk),
    .enable(!reset_n || take_low || take_high || free_valid),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!reset_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken) | freed;
    end
  end

  // Count the free nodes, so the update sees the pool without the encoders.
  // A node is freed only while the issue stage holds, never with a take.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_total <= TOTAL_WIDTH'(WAITER_NODES);
    end else if (take_high) begin
      free_total <= free_total - TOTAL_WIDTH'(2);
    end else if (take_low) begin
      free_total <= free_total - TOTAL_WIDTH'(1);
    end else if (free_valid) begin
      free_total <= free_total + TOTAL_WIDTH'(1);
    end
  end

  assign has_one = free_total != '0;
  assign has_two = free_total > TOTAL_WIDTH'(1);

endmodule
