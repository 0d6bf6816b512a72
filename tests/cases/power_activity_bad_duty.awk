# a duty above one on the first entry
/^set "::so::activity\(/ && !done { sub(/ [^ ]*\}$/, " 1.5}"); done = 1 }
{ print }
