s/^dac_outputs scaled /dac_outputs cycle /
