library (dir_bank_ss) {
  time_unit : "1ps";
}
