Arosa-PPE integration notes
===========================

The chip places eight instances of Arosa-PPE in one row, abutted east to
west. The sub-band stream and the register port enter instance 0 on its
west edge and pass through every instance to the east end of the row. Each
instance sends its peak records north to the collector at the end of the
row. The block is one hard macro with its own power grid up to M7, and the
chip's M8 and M9 run over it.

The figures here are those of the routed block that the sign-off run
signoff-2 reads, as given in Arosa-PPE floorplan, clocking and power.

Abutment and chained pins
-------------------------

Instances touch die edge to die edge with no gap. The die is 154.17 x
308.34 um, which puts the row at 1,233.36 um. Every ``sb_in_*`` and
``cfg_in_*`` pin on the west edge has its ``sb_out_*`` or ``cfg_out_*``
partner on the east edge at the same offset and on the same layer (M4), so
the chained nets of two neighbours connect where their pins meet and need
no routing at the chip level. The 174 pins of each edge run from 180.97 to
264.01 um above the die's south edge, and the pin check finds every pair
matched on the final database. The row and its order are in Arosa-PPE
floorplan, clocking and power (Pins).

Every chained port is registered at its pin, behind the port buffer that
the layout adds, so each side of an abutted pair uses far less than the
312 ps that the other side's budget allows. The chip times these paths
with its own ``clk`` skew between neighbouring instances.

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
must place one instance's sub-bands far enough apart in stream order
(Arosa-PPE specification, Input beats). The block is built with two lanes,
and the bench's workload run measures 16,757 cycles per sub-band
(signoff-2). One stream position is 2,048 cycles, so nine positions
(18,432 cycles) are needed. The default order gives eight positions, or
16,384 cycles, so the row stalls for about 373 cycles in every round of
eight sub-bands. A round still takes about 16,760 cycles (13.1 us), and the
64 sub-bands of a scan clear in about 0.84 ms, inside the 1 ms budget of
the specification. At four lanes six positions would be enough.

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
``pk_ready``, ``pk_data[63:0]``) on M5 on its north edge, from 95.96 to
127.16 um east of the die's west edge, centred over its peak list. The
collector bus runs the length of the row to the collector at one end. The
block is timed with a 12 fF load on each peak port output and 508 ps
outside the block in each direction. The chip therefore places a buffer or
register within a short distance of each pin, because 12 fF is only about
60 um of M5 (0.17 fF/um) plus one cell input. The chip's own path, wire and
repeaters to the collector and back for ``pk_ready``, must fit in the
508 ps.

The ``pk_ready`` input is the block's tightest path. In signoff-2 its
setup slack into the peak port's output slice is 14.9 ps at SS, 86.3 ps at
TT and 124.3 ps at FF.

A long low ``pk_ready`` at one instance fills its peak list, then holds its
next sub-band, and so stalls the stream of the whole row (Arosa-PPE
interface, Back-pressure). The collector should therefore take records
from every instance at a fair rate. A sub-band's records end with a closing
record, except when ``rst_n`` of that instance cut it short.

Power
-----

The block's grid ends at M7. Its M7 straps (0.544 um wide, 14 of each net,
one strap of each net every 10.8 um) run the full core height and are its
supply pins. The chip's M8 straps are assumed to run east to west at a
40 um pitch for each rail and to land on every M7 strap of the same net
that they cross. The block's IR analysis feeds it only at those landing
points, with VDD straps at 10 um plus multiples of 40 um above the die's
south edge and VSS straps 20 um further north. That gives 112 VDD and 98
VSS landing points. A different offset moves the landing points and
changes the block's drop.

The specification's SRAM power is 1.5 mW per ``fakeram_256x64`` and 2.5 mW
per ``fakeram_256x128`` at full rate, 30.5 mW for the 19 macros. Signoff-2
puts the block at 118.0 mW on the workload run at TT, with each SRAM at
about 3.6 mW from its Liberty model, so the figure is an estimate.

The limit of 2% static IR drop per rail is the block's share, measured from
the landing points down to the cells. The drop in the chip's M8 and M9 and
in its supply network adds to it and is the chip's share. Signoff-2 finds
0.99% on VDD and 1.10% on VSS with the 40 um pitch. The weak points are the
strap ends beyond the outermost landings, 27.8 um at the south and 36.2 um
at the north end of each VSS strap. A VSS strap of the chip within 20 um of
the block's north or south edge would shorten them (Arosa-PPE floorplan,
clocking and power, IR drop). At a 100 um pitch the block would not meet
its limit.

Clocks
------

``clk`` (1.28 GHz) enters on the south edge in the middle of the west
channel, 39.04 um from the die's west edge. ``cfg_clk`` (100 MHz,
asynchronous to ``clk``) enters on the south edge under the east channel,
at 115.07 um. The ``clk`` insertion delay at SS is 284.9 ps with 35.7 ps
of skew, and ``cfg_clk`` has 181.0 ps and 6.5 ps (clock check on the final
database), within the specification's 380 ps and 60 ps. Because neighbours
exchange data in one cycle, the chip should balance ``clk`` at the clock
pins of all eight instances.

Scan
----

Scan is full, with sixteen chains on the south edge (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 14 are clocked by ``clk`` and hold 1,006
or 1,007 flops each, and chain 15 is clocked by ``cfg_clk`` and holds 269.
In shift both clocks run at 10 ns with ``scan_en`` at 1, so a full load
takes 1,007 shift cycles. In function ``scan_en`` must be held at 0, since
the block is timed only with that value.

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

=====================  ===============================================  ==============================
view                   contents                                         state
=====================  ===============================================  ==============================
GDS                    the routed block                                 built by ``make gds``
netlist                the final netlist with scan                      built by the finishing stage
SPEF                   parasitics of the routed block                   built by the finishing stage
SDC                    the constraints of the ``func`` and ``shift``    in ``constraints/``
                       modes
LEF                    abstract with pins, obstructions and the M7      not built yet
                       supply pins
Liberty                models at SS, TT and FF from the routed block    not built yet
pin order              the pin rows in order, per edge and layer        not written yet
=====================  ===============================================  ==============================

The Makefile has no target for the LEF, the Liberty models or the pin order
yet, so the pin and model checks of the hand-off have not run.

The block is not signed off. Signoff-2 passed setup and hold in both modes
at SS, TT and FF, the clock, electrical, power grid and IR checks, routing
with no violation, and DRC and LVS. Its DRC deck ran on 100 of the die's
496 windows and left 78,499 markers in 14 rules that stock blocks also
break unjudged, and its LVS traces metal and vias to the cell pins, since the
kit has no LVS deck. The SRAMs entered both as black boxes. The run failed
on the bench and on coverage, because the ``overflow`` run stopped with the
``dense_peaks`` case still busy after the stream had ended. Each
Liberty model must give each port's setup, hold and clock-to-out within
10 ps of the block's own timing under the same boundary conditions, as the
specification requires. The block is handed off when it signs off and the
pin and model checks pass on the routed database.
