set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM

foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# count standard cells by threshold flavour
# Taps, fillers and decaps have no logic and are left out.
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        TAPCELL* - FILLER* - DECAP* { }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt_share: no standard cells found in $::env(NETLIST)"
    exit 1
}
set share_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "slvt_share: %s cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%), limit %s%%" $::env(TOP) $total \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
