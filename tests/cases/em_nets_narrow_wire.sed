# the trunk from the root buffer narrowed to a single-width Metal4 wire
s/^\(wire\tMetal4\t101\.000\t10\.300\t101\.000\t50\.300\t\)0\.400$/\10.200/
