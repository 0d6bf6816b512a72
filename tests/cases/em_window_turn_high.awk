# the first turn of the window 5% over the window
$2 == "turn1" { $6 = $6 * 1.05 }
{ print }
