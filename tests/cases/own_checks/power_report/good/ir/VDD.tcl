set ::so::volts "1.2"
set ::so::watts [list "u_load" "1.0e-03" "u_ram" "1.2e-04"]
set ::so::sources [list [list "Metal2" [list "49700" "99000" "50300" "100000"]]]
