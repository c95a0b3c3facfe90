/* Fisher-DIR hand-off: Liberty of thermal_droop_sensor at TT
   Run: handoff-check case, a scaled view without its estimate note
   Commit: none, written by hand as a test input */
library (thermal_droop_sensor_tt) {
  time_unit : "1ps";
}
