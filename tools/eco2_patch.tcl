# Synthesis of the ECO patch onto the masters of the spare cells
# gatesyn tools/eco2_patch.tcl libdir DIR source FILE out FILE

foreach {key value} $argv {
    set arg($key) $value
}
foreach key {libdir source out} {
    if {![info exists arg($key)]} {
        error "eco2_patch.tcl: missing argument '$key'"
    }
}

foreach group {INVBUF SIMPLE AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $arg(libdir)/asap7sc7p5t_${group}_RVT_SS_nldm_${date}.lib.gz
}

# Only the masters of the spare cells. Each group has one AOI21 and one OAI21, and the
# patch would otherwise take five of them, from five groups.
set spare_masters {INVx2 BUFx2 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 TIELOx1}
set_dont_use {*}
unset_dont_use [lmap master $spare_masters { string cat $master _ASAP7_75t_R }]

read_rtl -top coefficient_patch $arg(source)
synthesize -effort high
report_cell_usage
write_netlist -flat $arg(out)
