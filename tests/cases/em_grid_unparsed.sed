# a resistor line cut short
4s/,[^,]*,[^,]*$//
