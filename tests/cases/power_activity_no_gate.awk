# the enable activity of one clock gate lost
!done && /u_clock_gate\.u_icg\.GATE\)"/ { done = 1; next }
{ print }
