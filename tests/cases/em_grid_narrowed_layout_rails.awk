# every VDD rail narrowed to 0.10 um about its centre
BEGIN { FS = OFS = "\t" }
$1 == "wire" && $2 == "VDD" && $3 == "Metal1" {
  centre = ($6 + $8) / 2
  $6 = sprintf("%.4f", centre - 0.05)
  $8 = sprintf("%.4f", centre + 0.05)
}
{ print }
