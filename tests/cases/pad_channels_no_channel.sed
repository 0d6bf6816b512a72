s/g_pad\[3\]/g_pad[4]/
