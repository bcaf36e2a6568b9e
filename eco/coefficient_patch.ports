# Patch port, and the base layout's pin or net that it takes
k0_n            u_sequencer.filter_k[0]$_DFFE_PP_/QN
k1_n            u_sequencer.filter_k[1]$_DFFE_PP_/QN
k2_n            u_sequencer.filter_k[2]$_DFFE_PP_/QN
k3_n            u_sequencer.filter_k[3]$_DFFE_PP_/QN
m0_n            u_l3_filter.mul_bit[0]$_DFFE_PP_/QN
m1_n            u_l3_filter.mul_bit[1]$_DFFE_PP_/QN
m2_n            u_l3_filter.mul_bit[2]$_DFFE_PP_/QN
m3_n            u_l3_filter.mul_bit[3]$_DFFE_PP_/QN
released        released
coefficient_bit released-loads
