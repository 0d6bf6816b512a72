# the clock nets marked as leaf nets, so that no trunk Via4 is left
s/^\(net\t[^\t]*\t\)trunk\t/\1leaf\t/
