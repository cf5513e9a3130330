* descriptor store bank on the withdrawn shape, named in lower case
.SUBCKT sch_store_bank clk enable write VDD VSS
Xu_bank clk enable write VDD VSS
+ rm_ihpsg13_1p_512x64_c2_bm_bist
.ENDS
