Context read pins of ctx6 and ctx7 in the south band
====================================================

When the two turned 256x128 SRAMs moved into the south tier (runs/route_both_levels.rst), the partition kept their
read data pins (response_context[1023:768]) in its north pin band, with the 256x64 SRAM's 64 bits. Their nets ran
from the south tier up the partition's west edge to its north end.

Fix
---

flow/scripts/naiad_sw_floorplan.tcl now takes the number of pairs in the south tier from the floorplan sizing and
puts the read bits of every SRAM there into one ordered pin group on the west edge. Three things had to be settled:

* An ordered group must lie on one layer, and only M4 has no power straps to break it into runs; M6 holds runs of
  about 40 slots between its straps. At the pin placer's two-track spacing the tier's height holds 875 pins on M4,
  and the 1,024 bits need 98.3 um, so the band reaches 17 um above the tier. The first two tries (1,024 and 512 bits
  a group in the tier's height) stopped with PPL-0093, and a group of 256 did not fit on M6.
* The context store packs the two last SRAMs' low 96 bits ahead of their top 32 (response_context in
  rtl/qpe_ctx_store.sv), so the pins are ordered by the SRAM bit that drives them and then by SRAM, not by the port
  bit.
* The 64 bits of the 256x64 SRAM, which stands above the westmost pair, enter level with it, and the other west pins
  face the top's logic in the north band.

Figures
-------

Routed length of the nets from the SRAMs' read data to the partition's pins and the worst setup slack at SS through
those pins, from own timing sessions on the routed top with its extracted parasitics and the partition's SS view.
Before is the second layout (commit a0c2754), after the layout that make signoff built in a clean checkout of
commit f36ad71.

.. list-table::
   :header-rows: 1

   * - read bits
     - mean length before
     - mean length after
     - longest before
     - longest after
     - worst slack before
     - worst slack after
   * - ctx0 to ctx5 (767:0)
     - 125.4 um
     - 134.9 um
     - 220.3 um
     - 214.2 um
     - 635.9 ps
     - 585.9 ps
   * - ctx6 and ctx7 (1023:768)
     - 151.0 um
     - 107.3 um
     - 200.7 um
     - 147.4 um
     - 694.6 ps
     - 706.6 ps
   * - state SRAM (1087:1024)
     - 196.5 um
     - 183.0 um
     - 213.3 um
     - 191.2 um
     - 647.7 ps
     - 633.2 ps

The nets of ctx6 and ctx7 are 29% shorter on average. Those of ctx0 to ctx5 are 8% longer, since their pins now
spread over the longer band, and every read path keeps over 580 ps of slack. The top's router reported no fault on
either layout.
