# a flip-flop that the database does not hold
{ print }
END { print "spare_c99_r99_flop0\tsg13g2_sdfrbpq_1\t5.19e-06\t0.0\t6.56e-10\t5.19066e-06" }
