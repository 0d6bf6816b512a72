# the leakage column dropped
BEGIN { FS = OFS = "\t" }
{ print $1, $2, $3, $4, $6 }
