# Loss processor

The block is signed off with `make VARIANT=compact signof`.
