s/^sign-off total: .*/sign-off total: 39.200 mW/
s/^corrected total: .*/corrected total: 40.620 mW/
