# the data pin activity of one register lost
!done && /_DFF_PN0_\.D\)"/ { done = 1; next }
{ print }
