// Droop sensor registers

module sensor_interface
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SENSOR_CONTROL write from the configuration block
  input  logic control_write,
  input  logic [DROOP_WIDTH-1:0] write_threshold,
  input  logic write_enable,

  // sensor pins
  output logic [DROOP_WIDTH-1:0] threshold,
  output logic enable,
  input  logic [DROOP_WIDTH-1:0] code,
  input  logic code_valid,
  input  logic alarm,

  // registered sensor outputs
  output logic [DROOP_WIDTH-1:0] latest_code,
  output logic alarm_level
);

  logic control_clock;
  logic code_clock;

  // Threshold and enable
  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      threshold <= '1;
      enable <= 1'b0;
    end else begin
      threshold <= write_threshold;
      enable <= write_enable;
    end
  end

  // Latest valid code
  clock_gate u_code_gate (
    .clk(clk),
    .enable(code_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(code_clock)
  );

  always_ff @(posedge code_clock) begin
    if (!rst_n) begin
      latest_code <= '0;
    end else begin
      latest_code <= code;
    end
  end

  // Alarm register beside the sensor
  // It drives the stall pins of all four banks with no further register,
  // which keeps the alarm-to-refusal time at 2.8 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_level <= 1'b0;
    end else begin
      alarm_level <= alarm;
    end
  end

endmodule
