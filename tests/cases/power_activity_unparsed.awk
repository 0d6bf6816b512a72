# an activity line cut short
NR == 100 { sub(/ [^ ]*\}$/, "") }
{ print }
