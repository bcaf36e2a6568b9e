# Netlist of a layout for eqcheck, without the scan outputs, tap and filler cells

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db $::env(EQ_NETLIST_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQ_NETLIST_OUT)
