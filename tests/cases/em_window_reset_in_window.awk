# a core reset at the first marker after the first readout word, which leaves no complete turn
/^snapshot readout / { readout = 1 }
readout && !done && /^snapshot marker / { sub(/marker/, "reset_assert"); done = 1 }
{ print }
