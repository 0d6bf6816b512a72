# a record kind that the breakdown does not know
{ print }
NR == 20 { print "via\tcore_clk\tVia4\t12" }
