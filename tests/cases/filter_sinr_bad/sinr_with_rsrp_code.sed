# rtl/l3_filter.sv
# expect: with SINR code [0-9]* (k = [0-9]*) holds F_sinr
s/filter_k <= mul_pass ? filter_k_sinr : filter_k_rsrp;/filter_k <= filter_k_rsrp;/
