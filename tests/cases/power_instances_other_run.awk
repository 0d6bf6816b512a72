# one register's internal power doubled, as in the report of another run
BEGIN { FS = OFS = "\t"; OFMT = CONVFMT = "%.17g" }
!done && $1 ~ /^u_permit_unit\.sum\[/ { $3 *= 2; $6 = $3 + $4 + $5; done = 1 }
{ print }
