# one cut left in the Via1 of the VDD crossing at y 15.12
s/^\(via	VDD	via1_2_2200_440_1_5_410_410	Metal1	Via1	Metal2	10.0000	15.1200	\)5$/\11/
