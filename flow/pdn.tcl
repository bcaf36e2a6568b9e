# Power grid: M1/M2 rails, M5/M6 straps, M7 straps, M8/M9 mesh, supply pins on M9

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run horizontally, so the M7 straps are what joins the mesh to the lower
# grid. VDD and VSS alternate every 5.4 um, which takes about 11% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the deck (V6 and V7 want
# 0.046 um between 0.032 um cuts, V8 0.057 between 0.04 um cuts).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Working-buffer register files: only one or two core M5 straps cross each 8.36 um macro,
# and the drop at their supply pins came to 2.33%, so they get M5 straps of their own
# every 1.08 um, tied up to the M6 straps.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# Other SRAMs: the core M5 straps cross their M4 supply stripes
set single_port [lsearch -all -inline -not -exact $macro_masters fakeregfile_64x64]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $single_port -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage pdn 1
