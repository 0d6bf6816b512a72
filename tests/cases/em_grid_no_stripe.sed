# no resistor on the Metal5 stripes
/^Metal5,[^,]*,[^,]*,Metal5,/d
