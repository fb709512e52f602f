# ==========================================================================
# pdn.tcl  Power grid of larkspur_ren, M1 to M9
# ==========================================================================

# Supplies
add_global_connection -net $design(power_net)  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $design(ground_net) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power $design(power_net) -ground $design(ground_net)

# ==========================================================================
# Core grid
# ==========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $design(supply_pin_layer)

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. M6 is the only horizontal layer over the macros, so its straps
# are twice as far apart as the M5 ones that feed the macro pins.
# The M6 and M8 straps of a net lie over each other, VSS first from the
# south edge and VDD 3.6 um above, so that M6, M7 and M8 meet in one via
# stack and M7 carries little current along its length.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.312 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 1.200
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 10.80 -offset 0.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 10.80 -offset 2.000

# Vias. Default V6 arrays sit 34 nm apart and V8 arrays break the GDS
# check, so both get a wider cut pitch than pdngen would choose.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macros
# ==========================================================================

# Their VDD and VSS run along M4 and meet the core's M5 straps overhead
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram7_64x256} \
    -halo [lrepeat 4 $design(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

# Register files. Each draws about 8 mA, which the core grid would bring
# down one M5 strap and along M6 to one M7 strap. Over each of them the
# core's M5 and M7 straps give way to three M5 pairs, one on the centre
# line, and an M7 pair whose VDD strap lies on the centre M5 strap.
# Offsets count from the macro's west edge.
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
    set centre [ord::dbu_to_microns [expr {[[[ord::get_db] findMaster $master] getWidth] / 2}]]
    define_pdn_grid -name $master -macro -voltage_domains CORE \
        -cells $master \
        -halo [lrepeat 4 $design(macro_halo)]
    add_pdn_stripe -grid $master -layer M5 -width 0.120 -spacing 0.072 -pitch  2.70 \
        -offset [format %.3f [expr {$centre - 2.70 - 0.192}]]
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 \
        -offset [format %.3f [expr {$centre - 1.088}]]
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8}
}
