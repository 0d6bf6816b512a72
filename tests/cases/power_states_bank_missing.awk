# the state counts of one memory left out
!/bank_b3\.u_macro\.u_state_probe/
