# Loss processor

The *Release note* list every open item.
