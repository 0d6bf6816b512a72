# Loss processor

The [specification](doc/specifications.rst) gives every unit.
