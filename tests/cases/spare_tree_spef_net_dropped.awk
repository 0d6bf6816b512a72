# the parasitics of one spare-only clock leaf left out
$1 == "*NAME_MAP" { mapping = 1 }
mapping && $2 == "clknet_leaf_101_core_clk_regs" { dropped = $1 }
$1 == "*D_NET" && dropped != "" && $2 == dropped { skipping = 1 }
!skipping { print }
skipping && $1 == "*END" { skipping = 0 }
