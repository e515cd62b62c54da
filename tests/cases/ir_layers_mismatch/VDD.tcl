set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::ohms [list "M1" "1.0" "V1" "10.0" "M2" "1.0"]
set ::so::sources [list [list "M2" [list "0" "0" "1000" "100"]]]
