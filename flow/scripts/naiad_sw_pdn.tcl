# supplies
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# The grid stops at M7, whose straps become the block pins that the top's
# M8 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 stands at the pitch of M5 and M6, so that the top's M8 straps land on
# twice as many pins; at 10.8 um the partition dropped 1.19%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# packet buffer macros
# Each macro draws its current through the M5 straps that cross its M4 supply
# bars, and at the core pitch only one strap of each net crosses it: the cells
# beside it dropped 10 mV. Straps at a fifth of the pitch over the macro share
# that current.
# The halo reaches as far east and west as the rows' halo, so that the core's
# M5 straps never enter the pin channel between the two macros, which holds no
# rows. With 1.0 um there, where the core straps cross the channel follows the
# outline: on release 1.1's second outline a pair of them ran through the
# channel beside the pins, and the router left 30 M4 faults at the pins.
set halo_x $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name buffer -macro -default -voltage_domains CORE -halo [list $halo_x 1.0 $halo_x 1.0]
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}
