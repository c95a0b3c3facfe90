rtl/fisher_pkg.sv
rtl/clock_gate.sv
rtl/bank_ecc_unpack.sv
rtl/bank_ecc_encode.sv
rtl/bank_ecc_decode.sv
rtl/bank_lru_ecc_encode.sv
rtl/bank_lru_ecc_decode.sv
rtl/bank_match.sv
rtl/bank_classify.sv
rtl/bank_victim.sv
rtl/bank_plru_update.sv
rtl/bank_sweep.sv
rtl/bank_update.sv
rtl/way_ram.sv
rtl/lru_ram.sv
rtl/dir_bank.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/unit/dir_bank_smoke_tb.sv
