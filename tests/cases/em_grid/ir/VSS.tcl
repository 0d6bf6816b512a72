set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::watts [list "u_cell_a" "4.8e-04" "u_cell_b\\[1\\]" "4.8e-04" "u_macro" "1.2e-04"]
set ::so::sources [list [list "TopMetal1" [list "18900" "28000" "21100" "30000"]]]
