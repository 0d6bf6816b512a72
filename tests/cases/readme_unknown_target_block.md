# Loss processor

```
make signoff                 # every level from the RTL to GDS
make chekcs                  # the own checks
```
