# rtl/reg_if.sv
# expect: KCOEF_SINR after the case's writes before occasion [0-9]*, where a KCOEF write also sets it: read
/cfg_kcoef      <= cross_wdata;/{n;/cfg_kcoef_sinr <= cross_wdata;/d}
