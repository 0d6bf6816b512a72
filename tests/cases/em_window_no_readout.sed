# no frame read out, so no turn both acquires and reads out
s/^snapshot readout /snapshot ready /
