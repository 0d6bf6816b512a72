# the sign-off run's power 10% higher, as for another workload
BEGIN { FS = OFS = "\t"; OFMT = CONVFMT = "%.17g" }
NR > 1 { $6 *= 1.1 }
{ print }
