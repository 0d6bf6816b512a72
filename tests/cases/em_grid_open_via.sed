# the Via3 of a VDD crossing missing from the drop run
/^Metal3,10.0000,7.5600,Metal4,/d
