# a net of the layout that the simulated netlist does not have
$a\
spare_net_unconnected	SIGNAL
