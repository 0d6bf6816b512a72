# no row for the signal net
/^data_net\t/d
