// Droop sensor behavioural model

module droop_sensor (
  input  logic clk,
  input  logic [9:0] threshold,
  input  logic enable,
  output logic [9:0] code,
  output logic code_valid,
  output logic alarm
);

  // sample the stimulus on every clock while enabled
  always_ff @(posedge clk) begin
    if (enable) begin
      code <= sensor_stimulus_pkg::droop_code;
      code_valid <= 1'b1;
      alarm <= sensor_stimulus_pkg::droop_code > threshold;
    end else begin
      code <= '0;
      code_valid <= 1'b0;
      alarm <= 1'b0;
    end
  end

endmodule
