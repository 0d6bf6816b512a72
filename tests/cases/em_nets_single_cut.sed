# one cut left in the root buffer's Via1
s/^via\tVia1\t2\t101\.000\t10\.300\t/via\tVia1\t1\t101.000\t10.300\t/
