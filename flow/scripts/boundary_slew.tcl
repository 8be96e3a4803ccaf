# Slew repair at the partition's outputs on the routed top. The partition's
# timing model gives each output pin the capacitance of its net inside the
# partition, so a weak driver far from its pin comes close to the slew limit
# with no load at the top, and the top's wire to the first buffer can tip it
# over. A small buffer is placed at each such pin, so that the partition's pin
# sees only the buffer's input, and only the nets of the new buffers are routed.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set limit $::env(BOUNDARY_SLEW_LIMIT)
set margin $::env(BOUNDARY_SLEW_MARGIN)
set buffer_cell $::env(BOUNDARY_SLEW_BUFFER)

# partition outputs within the margin of their limit
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $limit - $margin} {
      lappend targets [list $iterm $slew $limit]
    }
  }
}
utl::info FLW 981 "[llength $targets] partition outputs within $margin ps of their slew limit"

remove_fillers
source $::env(NAIAD_SCRIPTS)/cell_padding.tcl
global_route -start_incremental
set touched {}
foreach target $targets {
  lassign $target iterm slew limit
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set name [$net getName]
  insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] -buffer_name boundary_slew \
    -net_name boundary_slew
  utl::info FLW 982 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [format %.1f $slew] ps (limit $limit), buffered"
  dict set touched [[$iterm getNet] getName] 1
}
detailed_placement

# nets of the new buffers and of any cell that moved
foreach inst [$block getInsts] {
  if {![string match boundary_slew* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name unused} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "[dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the new nets have no parasitics yet, so this is the slew with the buffer's input alone
foreach target $targets {
  lassign $target iterm slew limit
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::info FLW 984 "[get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps after, without the new wire"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
