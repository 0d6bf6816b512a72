s/^\(clkbuf_leaf_101_core_clk_regs	[^	]*	[^	]*	[^	]*	[^	]*	\).*/\1n\/a/
