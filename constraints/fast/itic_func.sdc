# ITIC functional mode, 1.25 GHz speed grade

set itic_clk_period 800
source [file join [file dirname [info script]] .. itic_func.sdc]
