# the VSS strap narrowed to 0.10 um
s/^wire	VSS	TopMetal1	STRIPE	18.9000	0.0000	21.1000	30.0000$/wire	VSS	TopMetal1	STRIPE	19.9500	0.0000	20.0500	30.0000/
