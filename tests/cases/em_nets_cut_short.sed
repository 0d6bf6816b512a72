# the dump cut short before its end record
/^end\t/d
