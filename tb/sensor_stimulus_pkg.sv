// Droop sensor stimulus

package sensor_stimulus_pkg;

  // droop code that the sensor model reports in the next cycle
  logic [9:0] droop_code = 10'd0;

endpackage
