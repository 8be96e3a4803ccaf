# cell libraries of one corner
# The kit's clock gate carries a condition on its falling arc that disables the
# default arc where ENA or SE is held at 1, which leaves the gated registers
# untimed. Each sequential library is read from a copy without it, as in the
# flat timing.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set stamp [dict get {SS SS_nldm TT TT_nldm FF FF_nldm} $corner]
file mkdir $library_work
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${stamp}_*.lib.gz]] 0]
  }
  set sequential [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${stamp}_*.lib]] 0]
  set stream [open $sequential]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $library_work/[file tail $sequential]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# The SRAM views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
