# every net switching five times as often
BEGIN { FS = OFS = "\t" }
NR > 1 { $2 = $2 * 5 }
{ print }
