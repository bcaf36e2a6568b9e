# rtl/sequencer.sv
# expect: holds F_rsrp with the RSRP code of before ([0-9]*) but F_sinr with the new SINR code
/filter_k_sinr   <= cfg_kcoef_sinr\[4\*start_layer +: 4\];/d
s/^    if (scan_issue)$/    filter_k_sinr <= cfg_kcoef_sinr[4*occasion_layer +: 4];\n&/
