# no current factor
/^current_factor /d
