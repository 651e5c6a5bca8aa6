Arosa-PPE integration notes
===========================

The chip places eight instances of Arosa-PPE in one row, abutted east to
west. The sub-band stream and the register port enter instance 0 on its
west edge and pass through every instance to the east end of the row. Each
instance sends its peak records north to the collector at the end of the
row. The block is one hard macro with its own power grid up to M7, and the
chip's M8 and M9 run over it.

Figures marked *planned* have not yet come out of a layout run. They are
the values of the floorplan plan (Arosa-PPE floorplan, clocking and power)
and will be replaced by the figures of the routed block.

Abutment and chained pins
-------------------------

Instances touch die edge to die edge with no gap. The die is planned at
145.26 x 288.36 um, which puts the row at about 1,162 um. Every
``sb_in_*`` and ``cfg_in_*`` pin on the west edge has its ``sb_out_*`` or
``cfg_out_*`` partner on the east edge at the same offset and on the same
layer (M4), so the chained nets of two neighbours connect where their pins
meet and need no routing at the chip level. The pin row and its order are
in Arosa-PPE floorplan, clocking and power (Pins), and the exact
coordinates are in the LEF of the hand-off.

Every chained port is registered at its pin, so each side of an abutted
pair uses far less than the 312 ps that the other side's budget allows.
The chip times these paths with the Liberty models of the hand-off and its
own ``clk`` skew between neighbouring instances.

At the ends of the row:

* The channelizer drives ``sb_in`` of instance 0, and the chip's register
  master drives ``cfg_in`` of instance 0.
* The chip should hold ``sb_out_ready`` of instance 7 high, or take its
  beats. Beats that no instance owns leave there, and a low ready would
  stall the whole row.
* The chip should answer an access that passes instance 7, for example by
  tying ``cfg_out_ack`` to ``cfg_out_req`` and ``cfg_out_rdata`` to 0.
  Otherwise an access with too large a hop count never completes.

Sub-band stream
---------------

Each instance takes the sub-bands whose tags match its ``TAG_MATCH`` and
``TAG_MASK`` registers and forwards all others. The default mask takes
``tag[2:0]``, so instance ``n`` should be given ``TAG_MATCH`` = ``n`` and then
owns the 64 tags with ``tag mod 8 = n``. All instances leave reset with
``TAG_MATCH`` = 0, so they must be set before the first scan.

An instance that is still processing holds its next own beat at the west
input, and everything behind it waits. To avoid stalling the row, the chip
must place one instance's sub-bands at least six positions apart in stream
order (Arosa-PPE specification, Input beats). Six follows from the cycle
budget at four lanes. A sub-band takes 10,416 cycles, and six positions
give 6 x 2,048 = 12,288 cycles between its first beats, where five would
give only 10,240. The default order gives eight. Note that at two lanes a
sub-band takes 16,560 cycles, more than the 16,384 of eight positions, so
the row then stalls for about 176 cycles in every round of eight
sub-bands. The six-position rule holds only at four lanes, and two lanes
would need nine.

The mask should give every instance many tags, as the default does. The
restart that realigns an instance after lost beats needs consecutive own
sub-bands with different tags (Arosa-PPE interface, Restart on a tag
change).

The register port addresses instance ``n`` with hop count ``n`` in
``addr[31:28]``, counted from the west end. After power-up the window and
twiddle tables must be written through the register port before the first
sub-band, and they keep their contents through both resets.

Peak collector bus
------------------

Each instance has its own peak port of 66 pins (``pk_valid``,
``pk_ready``, ``pk_data[63:0]``) on M5 on its north edge, centred over its
peak list. The collector bus runs the length of the row to the collector at
one end. The block is timed with a 12 fF load on each peak port output and
508 ps outside the block in each direction. The chip therefore places a
buffer or register within a short distance of each pin, because 12 fF is
only about 60 um of M5 (0.17 fF/um) plus one cell input. The chip's own
path, wire and repeaters to the collector and back for ``pk_ready``, must
fit in the 508 ps.

A long low ``pk_ready`` at one instance fills its peak list, then holds its
next sub-band, and so stalls the stream of the whole row (Arosa-PPE
interface, Back-pressure). The collector should therefore take records
from every instance at a fair rate. A sub-band's records end with a closing
record, except when ``rst_n`` of that instance cut it short.

Power
-----

The block's grid ends at M7. Its M7 straps (0.544 um wide, one strap of
each net every 10.8 um) run the full height and are its supply pins. The
chip's M8 straps are assumed to run east to west at a 40 um pitch for each
rail and to land on every M7 strap of the same net that they cross. The
block's IR analysis must feed it only at those landing points, with VDD straps
at 10 um plus multiples of 40 um above the die's south edge and VSS straps
20 um further north. A different offset moves the landing points and
changes the block's drop.

The specification's SRAM power is 1.5 mW per ``fakeram_256x64`` and 2.5 mW
per ``fakeram_256x128`` at full rate, 30.5 mW for the 19 macros. The
block's total power at the workload comes from the power check on the
routed block. Until then the floorplan's estimate assumes 100 mW (planned).

The limit of 2% static IR drop per rail is the block's share, measured from
the landing points down to the cells. The drop in the chip's M8 and M9 and
in its supply network adds to it and is the chip's share. The estimate puts
the mid-span drop at 40 um pitch well under the limit, but the ends of the
straps beyond the last landing are the risk. It helps if the chip has a VDD
and a VSS strap within 20 um of the block's north and south edges
(Arosa-PPE floorplan, clocking and power, IR drop estimate). At a 100 um
pitch the block would not meet its limit.

Clocks
------

``clk`` (1.28 GHz) enters on the south edge at the foot of the west channel,
about 36.8 um from the die's west edge (planned). ``cfg_clk`` (100 MHz,
asynchronous to ``clk``) enters on the south edge under the east channel.
The block's ``clk`` insertion delay is planned at 330 ps at SS, within the
specification's 380 ps. Its Liberty models carry the real figure once the
block is routed. Because neighbours exchange data in one cycle, the chip
should balance ``clk`` at the clock pins of all eight instances.

Scan
----

Scan is full, with sixteen chains on the south edge (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``cfg_clk``. In shift both clocks run at 10 ns with ``scan_en`` at 1. In
function ``scan_en`` must be held at 0, since the block is timed only with
that value. Chain lengths come from the scan stitch of the routed block and
are not known yet.

Resets
------

``rst_n`` (for ``clk``) and ``cfg_rst_n`` (for ``cfg_clk``) are active low
and asynchronous at the pins. Inside, each passes through a synchronizer
and acts synchronously, so the clock must run while its reset is low.

=============  ===========  ===================================
reset          clock        minimum length
=============  ===========  ===================================
``rst_n``      ``clk``      8 cycles with ``clk`` running
``cfg_rst_n``  ``cfg_clk``  4 cycles with ``cfg_clk`` running
=============  ===========  ===================================

Either reset can be applied alone, and what each does to traffic in flight
is in the specification (Clocks, resets and modes, Resets). A reset of one
instance can cost the neighbours east of it the sub-band in transit, which
they recover from by the restart on the next tag.

Hand-off
--------

=====================  ===============================================  =========
view                   contents                                         state
=====================  ===============================================  =========
GDS                    the routed block                                 planned
LEF                    abstract with pins, obstructions and the M7      planned
                       supply pins
Liberty                models at SS, TT and FF from the routed block    planned
pin order              the pin rows in order, per edge and layer        planned
netlist                the final netlist with scan                      planned
SPEF                   parasitics of the routed block                   planned
SDC                    the constraints of the ``func`` and ``shift``    planned
                       modes
=====================  ===============================================  =========

Each Liberty model gives each port's setup, hold and clock-to-out within
10 ps of the block's own timing under the same boundary conditions, as the
specification requires. The block is handed off when it signs off and the
pin and model checks pass on the routed database.
