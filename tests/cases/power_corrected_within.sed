s/^sign-off total: .*/sign-off total: 38.000 mW/
s/^corrected total: .*/corrected total: 39.420 mW/
