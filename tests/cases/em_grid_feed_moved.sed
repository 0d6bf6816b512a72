# the VDD feed point moved off its strap
s/"8900" "28000" "11100" "30000"/"28900" "28000" "31100" "30000"/
