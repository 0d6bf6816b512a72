# a third figure on a net's line of the first snapshot
NR == 4 { $0 = $0 " 7" }
{ print }
