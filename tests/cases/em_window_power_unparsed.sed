# a power figure that is not a number
/^power run /s/ [^ ]*$/ -/
