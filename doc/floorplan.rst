Arosa-PPE floorplan, clocking and power
=======================================

Arosa-PPE is one flat block with 19 SRAM macros, and the floorplan follows
its data flow. The sixteen FFT banks stand in four columns in the south of
the block, with the butterfly lanes and the crossbar in the two channels
between them. Everything that works on one point or one bin at a time (the
stream port, apodizer, spectral stage, detector, interpolator and register
port) sits in the north band above the columns, together with the window,
twiddle and peak list SRAMs. The outline is twice as tall as it is wide, so
eight instances abut east to west in a row, and the stream and register
pins on the west and east edges meet their neighbours' directly.

Numbers marked *planned* wait for the first synthesis. They are given with
their formula so that they can be filled in from that run. The flow
settings that carry these numbers are in ``flow/config.mk``.

Sizes
-----

The two SRAM types are the ASAP7 ``fakeram_256x64`` (16.72 x 42.00 um) and
``fakeram_256x128`` (16.72 x 84.00 um). Utilization is counted with the
macros included, as the synthesized cell area plus the macro area over the
core area, and the specification starts it at 58%.

=================================  ===================================================  ====================
quantity                           formula                                              value
=================================  ===================================================  ====================
macro area ``A_m``                 17 x 702.24 + 2 x 1,404.48                           14,747.0 um2
cell area ``A_c``                  cell area of the synthesized netlist                 9,000 um2, planned
core area                          (``A_c`` + ``A_m``) / 0.58                           40,943 um2, planned
core width ``W``                   sqrt(core area / 2), rounded to 0.27 um              143.10 um, planned
core height                        2 ``W``                                              286.20 um, planned
die                                core plus 1.08 um on every side                      145.26 x 288.36 um,
                                                                                        planned
bank columns                       4 x 42 um, each bank rounded up to the 0.27 um rows  168.48 um tall
channel width                      (``W`` - 4 x 16.72) / 2, about                       38.1 um, planned
north band height                  core height - 168.48                                 117.72 um, planned
=================================  ===================================================  ====================

The planned cell area is an estimate for the synthesized netlist of about
70,000 cells. The width is rounded to whole rows so that the height is exactly
twice the width. Because the die adds the same margin on all four sides,
its own ratio is 1.985 rather than 2.

With the macros at 36% of the core, the standard cells fill only about 34%
of the area that is left to them. That low density is deliberate, because
the crossbar is bound by wiring rather than by cells.

Macro placement
---------------

Every macro keeps a 2 um halo in which no row is placed, so cells stay
clear of its pins.

============================  ======================  =================================  ===========
macro                         role                    place                              pins face
============================  ======================  =================================  ===========
``fakeram_256x64`` x 4        banks 0 to 3            column 0, against the west edge    east
``fakeram_256x64`` x 4        banks 4 to 7            column 1, west of the centre line  west
``fakeram_256x64`` x 4        banks 8 to 11           column 2, east of the centre line  east
``fakeram_256x64`` x 4        banks 12 to 15          column 3, against the east edge    west
``fakeram_256x128``           twiddle table           on the centre line, directly       west
                                                      above columns 1 and 2
``fakeram_256x128``           window table            north band, 18 um from the west    east
                                                      edge, centred in the band
``fakeram_256x64``            peak list               north band, 18 um east of the      west
                                                      twiddle table, 16 um below the
                                                      north edge
============================  ======================  =================================  ===========

Bank bit 3 selects the half, bit 2 the column within the half, and bits 1:0
the row from the south edge. Each channel is therefore flanked by the eight
banks of one half, whose pins all face the lanes between them. Only stages
3, 7 and 11 of the FFT send one read and one write bus per lane across the
centre, over the inner columns on M6.

The inner columns and the twiddle table wall off the centre line from the
south edge to about 254 um, so no cell can sit there. The peak list cannot
stand on top of the twiddle table, because 168.48 + 84 + 42 um and the
halos exceed the planned core height. It sits east of the twiddle table
instead. The 18 um gaps beside the window and the peak list keep every row
piece long enough to carry a tap cell.

Channels and the north band
---------------------------

Each channel holds two butterfly lanes and their half of the crossbar, about
18,000 of the 70,000 synthesized cells. With 34 um of rows between the
halos over 168 um of height, a channel offers about 5,700 um2 of rows, of
which the planned cells use about 40%. Spectral reads from the banks are
registered at the top of each channel, because an unregistered read from
the bottom bank to the north band would take about 750 ps.

The north band holds the remaining units. The stream port and the register
port chain sit in the strip between the west edge and the window table,
and again along the east edge. The apodizer is placed between the window
table and the top of the west channel. The spectral stage and detector sit
around the twiddle table, and the interpolator and peak port sit near the
peak list. Forwarded beats cross the band from west to east over the
twiddle table on M6, within the three cycles that the specification
allows.

Every SRAM read goes into a register next to the macro before any logic,
because the macro's clock-to-output takes 218 ps of the 781 ps period.

Pins
----

=================================  =======  =======  ======  ============================================
group                              edge     layer    pitch   position
=================================  =======  =======  ======  ============================================
stream and register port, 174      west     M4       0.48    one row from 175.56 um above the die's south
pins                                                         edge (bank top, halo and 4 um), 83.52 um long
partners of the west pins          east     M4       0.48    same offsets as on the west edge
peak port, 66 pins                 north    M5       0.48    centred over the peak list
``clk``, ``rst_n``, ``scan_en``    south    M5       0.48    from the centre of the west channel
scan chains 0 to 7, 16 pins        south    M5       0.48    just west of ``clk``
``cfg_clk``, ``cfg_rst_n``,        south    M5       0.48    from the centre of the east channel
chains 8 to 15, 18 pins
=================================  =======  =======  ======  ============================================

The west row runs in this order from south to north: ``sb_in_valid``,
``sb_in_ready``, ``sb_in_tag``, ``sb_in_data``, ``cfg_in_req``,
``cfg_in_ack``, ``cfg_in_we``, ``cfg_in_addr``, ``cfg_in_wdata``,
``cfg_in_rdata``, buses in bit order. The east row is the same list with
``_in_`` replaced by ``_out_``, so every chained pin meets its partner in
the neighbour at the same offset and on the same layer. The south pins sit
under the channels, where their nets reach cells without crossing a
macro.

Routing layers
--------------

=====  ==========  ======  ================================================
layer  direction   pitch   use
=====  ==========  ======  ================================================
M1     vertical    36 nm   cell pins, rails
M2     horizontal  36 nm   rails, local signals
M3     vertical    36 nm   local signals
M4     horizontal  48 nm   signals, SRAM pins, west and east block pins
M5     vertical    48 nm   signals, straps, clock trunk, north and south
                           block pins
M6     horizontal  64 nm   signals, straps, buses across the centre line
M7     vertical    64 nm   signals, straps that carry the chip's feed,
                           clock trunk
M8     horizontal          the chip's grid, not used by the block
M9     vertical            the chip's grid, not used by the block
=====  ==========  ======  ================================================

Signals are routed on M2 to M7. The SRAMs block M1 to M4 over their whole
area, so only M5 to M7 pass over them.

Power grid
----------

=====  =================  =========  ==========================  ==========================
layer  shape              width      pitch of one net            connects to
=====  =================  =========  ==========================  ==========================
M1     followpin rail     0.018 um   0.54 um (every other row)   cells
M2     followpin rail     0.018 um   0.54 um                     M1, M5
M5     strap              0.12 um    2.16 um                     M2, M6, SRAM M4 bars
M6     strap              0.288 um   4.32 um                     M5, M7
M7     strap              0.544 um   10.8 um                     M6, the chip's M8
=====  =================  =========  ==========================  ==========================

The M7 straps run the full core height and are the block's supply pins.
Over each SRAM a grid of its own puts M5 straps on the macro's M4 supply
bars and joins them to the M6 straps above.

The chip's M8 straps run east to west at a 40 um pitch for each rail and
land on every M7 strap of the same net that they cross. The flow assumes
VDD straps at 10 um plus multiples of 40 um above the die's south edge and
VSS straps 20 um further north. The IR analysis must feed the block only
at these landing points, because a feed along the whole M7 strap would hide
the drop along the straps.

IR drop estimate
~~~~~~~~~~~~~~~~

The limit is 2% per rail, which is 14 mV at the typical 0.7 V. The estimate
assumes 100 mW in total, of which 30.5 mW is the specification's SRAM power
(17 x 1.5 mW and 2 x 2.5 mW), and spreads it evenly over the planned core.
That gives 3.5 uA/um2 and 37.7 uA for each micron of one M7 strap, since
each strap serves 10.8 um of width. The drop scales with power, so the
power check's figure for the workload replaces the 100 mW when it exists.

Layer resistances are those of the ASAP7 platform (M7 0.40 ohm/sq, so
0.74 ohm/um for a 0.544 um strap). A strap fed at both ends of a span ``P``
drops ``r i P^2 / 8`` at the middle. The end of a strap beyond the last
landing, of length ``c``, drops ``r i c^2 / 2``, which equals the mid-span
drop when ``c`` is ``P / 2`` = 20 um. M6, M5 and the rails add about 0.4 mV
between the M7 straps. The M5 straps also carry part of the north-south
current, and with ideal vias they would halve the M7 resistance, so the
table gives both bounds.

===================================================  ============  ============
worst point                                          M7 alone      M7 with M5
===================================================  ============  ============
middle of a 40 um span                               0.85%         0.46%
middle of a 100 um span (for comparison)             5.0%          2.6%
VSS, south end, 28.9 um past the last landing        1.7%          0.9%
VDD, north end, 37.3 um past the last landing        2.8%          1.5%
===================================================  ============  ============

At 40 um the spans meet the limit with room to spare, and a 100 um pitch
would not. The risk is at the strap ends. With the planned core height the
north end of every VDD strap lies 37.3 um beyond its last landing, and
without the M5 share that end exceeds 2%. Either the chip places a VDD and a
VSS strap within 20 um of the block's north and south edges, or the block
widens its M7 straps toward those edges. The actual offsets depend on the
final core height, so this is settled once the first synthesis fixes it.
The IR check on the routed block decides, and these figures are estimates
from hand calculation, not from a run.

Clocking
--------

``clk`` drives everything except the register port chain and the request
side of its crossing, which run on ``cfg_clk``. The ``clk`` tree is
planned rather than left to the defaults, because the centre line is
walled off by macros from the south edge to about 254 um. The longest path
from the clock pin to a sink, at the north-east port registers, is about
370 um, and a default RVT tree with one ICG level was estimated at about
460 ps at SS.

The clock pin sits on the south edge at the foot of the west channel. The
trunk rises in that channel on M5 and M7 under a non-default rule of double
width and spacing. It feeds the west lanes on its way, sends a branch
across the inner columns on M6 at mid-height into the east channel, and
spreads over the north band from the top of the channel. Tree buffers are
SLVT ``BUFx12f`` or ``BUFx16f``, while the flops stay on RVT. The unit ICGs
act as the drivers of their clusters rather than as an extra level, and the
SRAM clock pins hang on the same branches as the registers that capture
their read data.

The budget below is an allotment for the SS corner with the 5% late derate.
The clock tree run measures the real figures.

========================================================  ===========
part of the path                                          budget (ps)
========================================================  ===========
clock pin and root buffer                                 30
trunk and branches, about 370 um with SLVT repeaters      150
ICG as cluster driver                                     60
cluster wiring and the last buffer level                  75
5% late derate on the above                               15
total, planned                                            330
limit in the specification                                380
========================================================  ===========

Skew must stay within 60 ps. The port registers on the west, east and north
edges are at the far ends of the tree, and the sign-off clock check holds
registers on port paths close to the mean arrival (for ASAP7, 5% of the
period or 30 ps). Their clusters are therefore balanced to the mean rather
than to the longest branch. Clock pin slews must also meet the sign-off
clock check's 60 ps at the typical corner, which the tree is built to meet
at SS. The SLVT tree buffers count toward the specification's 28% share of
SLVT cells, and at a few hundred buffers they use little of it.

``cfg_clk`` has a small tree of its own from the south edge to the register
port chain along the west and east pin strips, with 10 ns of period.

Scan
~~~~

Scan is full, with sixteen chains. Fifteen run on ``clk`` and one on
``cfg_clk``. The flops are swapped for scan flops after the floorplan, and
the chains are stitched by location after the first global placement, so
each chain stays within its own part of the block. In the ``shift`` mode
``scan_en`` is held at 1 and both clocks run at 10 ns. ``scan_en`` gets a
buffer tree of its own, since it reaches every flop.
