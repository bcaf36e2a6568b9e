# rtl/reg_if.sv
# expect: local read of 0x003 in the first cycle after a ctrl_clk reset: read 0x[0-9a-f]*, expected 0x00000000
/cfg_kcoef_sinr <= 32.b0;/d
