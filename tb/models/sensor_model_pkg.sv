// Sensor model settings
package sensor_model_pkg;

  // Codes returned with the next answer
  logic [9:0] temp_code = 10'd512;
  logic [7:0] droop_code = 8'd16;

  // Cycles from the sampled strobe to valid, 1 to 8
  int unsigned answer_delay = 3;

  // Strobes seen since time zero
  int unsigned samples_seen = 0;

endpackage
