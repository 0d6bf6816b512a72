# one state count with its cycle count cut off
/bank_a2\.u_macro\.u_state_probe state_101 / { sub(/ cycles [0-9]+$/, "") }
{ print }
