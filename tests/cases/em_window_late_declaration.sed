# a net declared among the instances, which the probe would leave out
/^ sg13g2_tiehi /i\
 wire late_net;
