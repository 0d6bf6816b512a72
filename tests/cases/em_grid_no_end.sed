# a geometry file cut short
/^end$/d
