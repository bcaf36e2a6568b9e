# Wildebeest-MEAS L1 functional mode (ps, fF): release 3.1's constraints at a 1.0 ns clk

set clk_period 1000
source [file join [file dirname [info script]] wildebeest_meas.func.sdc]
