# supplies
# The partition's rail is VDD_SW. Everything else of the top, the context
# SRAMs included, is on VDD_AO. VSS is common to both and joined in metal.
add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {^u_sw$} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern {^u_sw$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

# top logic
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AO VSS}

# The M6 pairs are moved by whole rows so that one of them runs along the
# channel north of the partition. Without it the channel's rows would draw
# their current through the followpins alone, from the west region and the
# east strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel_ly [expr {[[[$block findInst u_sw] getBBox] yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)}]
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set rows [expr {round((($channel_ly + $core_uy - $m6_pair) / 2.0 - $core_ly - 0.513) / $row_height)}]
set m6_offset [format %.3f [expr {fmod(0.513 + $rows * $row_height, $m6_pitch)}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0 -nets {VDD_AO VSS}

# The ring in the die margin joins the east strip's VDD_AO straps of M8 and
# M9 to the rest, since the channel north of the partition is too low for a
# strap of M8. A 1 um wire on M8 or M9 needs 1 um to its neighbours, so the
# inner loop stands 1.2 um off the core. At 0.3 um it lay 0.2 um from the
# partition's grid and was cut along it, which left the east strip's VDD_AO
# an island.
add_pdn_ring -grid core -layers {M8 M9} -widths {1.0 1.0} -spacings {1.0 1.0} -core_offsets {1.2 1.2} -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -nets {VDD_AO VSS} -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -nets {VDD_AO VSS} -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition
# The top's M8 and M9 straps over the partition carry VDD_SW and VSS, and M8
# lands on the partition's M7 pins. The VSS straps of M8 are in line with
# those of the top logic, so that they can be joined across the partition's
# edge. The offsets are counted from the partition's outline.
# A small halo keeps the core ring over the die margin whole.
define_pdn_grid -name partition -macro -instances {^u_sw$} -voltage_domains CORE -grid_over_boundary \
  -halo {0.1 0.1 0.1 0.1}
add_pdn_stripe -grid partition -layer M8 -width 1.6 -pitch 10.0 -offset 7.0 -nets {VSS}
add_pdn_stripe -grid partition -layer M8 -width 1.6 -pitch 10.0 -offset 2.0 -nets {VDD_SW}
add_pdn_stripe -grid partition -layer M9 -width 1.6 -pitch 10.0 -offset 2.0 -nets {VSS}
add_pdn_stripe -grid partition -layer M9 -width 1.6 -pitch 10.0 -offset 7.0 -nets {VDD_SW}
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# context SRAMs
# Their supply pins are M4 bars, which cross the M5 straps on upright macros
# and the M6 straps on those turned on their side.
define_pdn_grid -name sram -macro -cells {^fakeram_} -orient {R0 R180 MX MY} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name sram_turned -macro -cells {^fakeram_} -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_turned -layers {M4 M6}
