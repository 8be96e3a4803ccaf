# clock port buffers
# The tree starts at the clock multiplexers, so the tree builder leaves the
# nets from clk_core and pclk to their multiplexers unbuffered, and the
# multiplexer inputs would load the chip's clock drivers directly. Each such
# port gets one buffer just inside the core below its pin.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach {port_name cell} $::env(CLOCK_PORT_BUFFERS) {
  set net [[$block findBTerm $port_name] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {[$pin_box xCenter] / double($dbu)}]
  set y [expr {[$core yMax] / double($dbu) - 1.0}]
  set buffer [insert_buffer -buffer_cell $cell -net $port_name -location [list $x $y] \
    -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name]
  utl::info FLW 970 "$port_name buffered by $cell at ([format %.1f $x], [format %.1f $y])"
}
detailed_placement
