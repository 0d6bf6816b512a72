# Loss processor

The README is checked by `scripts/check_readme.sh`.
