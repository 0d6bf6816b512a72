# Loss processor

![Standard cells of the compact derivative](runs/layout-narrow.png)
