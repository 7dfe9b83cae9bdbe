// Droop sensor black box

module droop_sensor (
  input  logic clk,
  input  logic [9:0] threshold,
  input  logic enable,
  output logic [9:0] code,
  output logic code_valid,
  output logic alarm
);

endmodule
