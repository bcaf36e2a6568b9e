# Wildebeest-MEAS L1 scan shift mode (ps, fF): release 3.1's shift constraints, with the
# crossings bounded by the 1.0 ns functional clk period

set clk_period 1000
source [file join [file dirname [info script]] wildebeest_meas.shift.sdc]
