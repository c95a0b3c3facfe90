set ::so::net "VDD"
set ::so::volts "0.63"
set ::so::watts [list "u_bank0" "0.001"]
set ::so::ohms [list "M6" "0.38" "V6" "8.2" "M7" "0.401" "V7" "8.2" "M8" "0.401" "V8" "6.3" "M9" "0.401"]
set ::so::sources [list [list "M9" [list "19050" "19050" "20950" "20950"]]]
