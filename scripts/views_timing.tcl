foreach name {PLATFORM_DIR VIEWS_SIDE VIEWS_MODE VIEWS_CORNER VIEWS_SDC VIEWS_OUT} {
    if {![info exists ::env($name)]} {
        puts "views_timing: FAIL: $name is not set"
        exit 1
    }
}
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# The flat side is both final netlists with their parasitics. The model side
# is the block's timing model alone, under a netlist that holds only it.
if {$side eq "flat"} {
    set ::env(FLAT_CORNER) $corner
    source [file dirname [info script]]/read_flat.tcl
} elseif {$side eq "model"} {
    foreach name {VIEWS_LIB VIEWS_LEF VIEWS_WRAPPER VIEWS_WORK} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            puts "views_timing: $mode $corner FAIL: $name is not set or names no file"
            exit 1
        }
    }
    set library_work $::env(VIEWS_WORK)/liberty
    source [file dirname [info script]]/../flow/scripts/handoff_libraries.tcl
    read_liberty $::env(VIEWS_LIB)
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEWS_LEF)
    read_verilog $::env(VIEWS_WRAPPER)
    if {[catch {link_design naiad_qpe_boundary} message]} {
        puts "views_timing: $mode $corner FAIL: the model does not link: $message"
        exit 1
    }
} else {
    puts "views_timing: FAIL: VIEWS_SIDE is $side, not flat or model"
    exit 1
}

# Both sides take the same port constraints. The flat side also takes those
# on the block's own cells, which the model was written with.
if {[catch {source $::env(VIEWS_SDC)} message]} {
    puts "views_timing: $mode $corner FAIL: $::env(VIEWS_SDC) stops: $message"
    exit 1
}
if {$side eq "flat"} {
    if {[catch {source $::env(VIEWS_INNER_SDC)} message]} {
        puts "views_timing: $mode $corner FAIL: $::env(VIEWS_INNER_SDC) stops: $message"
        exit 1
    }
    # Port loads set after the parasitics are timed wrongly until those are read again.
    read_spef $::env(FLAT_TOP_DIR)/parasitics/$corner.spef
}

# Neither side takes on-chip variation, because the model was written
# without it. The context SRAMs keep their 10% on the flat side, as in the
# model.
unset_timing_derate
if {$side eq "flat"} {
    set context_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
    set_timing_derate -cell_delay -early 0.90 $context_srams
    set_timing_derate -cell_delay -late 1.10 $context_srams
}
set_propagated_clock [all_clocks]

# worst setup and hold slack through each port
set clocks {clk_core pclk scan_clk}
set stream [open $::env(VIEWS_OUT) w]
puts $stream "port\tdirection\tsetup_slack_ps\thold_slack_ps"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_full_name $port] in $clocks} continue
    set direction [get_property $port direction]
    set values {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
            lappend values untimed
        } else {
            lappend values [format %.2f $slack]
        }
    }
    puts $stream [join [list [get_full_name $port] $direction {*}$values] \t]
}
puts $stream end
close $stream
puts "views_timing: $side $mode $corner: [expr {[llength [get_ports *]] - [llength $clocks]}] ports in $::env(VIEWS_OUT)"
