# the last turn marker 100 ns late
NR == FNR { if (/^snapshot marker /) last = FNR; next }
FNR == last { $3 = sprintf("%.4f", $3 + 100) }
{ print }
