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

The figures below come from the layout that the sign-off run signoff-2
reads. Sizes and macro positions are those of the floorplan report
(``2_floorplan.rpt``), landing points those of the power grid report
(``3_pdn_landing.rpt``), and clock figures those of the clock check
(``make check_clock``) unless a row names signoff-2 itself. The flow
settings that carry them are in ``flow/config.mk``. The release runs
signoff-4 and signoff-5 built the same final DEF byte for byte, so these
figures hold for release 1.0. Release 1.1 changed only the stages from the
clock tree on, and the clock and cell figures that differ are given for
both, release 1.1's from its record run signoff-7.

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
cell area ``A_c``                  cell area of the synthesized netlist                 12,083.2 um2
core area before rounding          (``A_c`` + ``A_m``) / 0.58                           46,259 um2
core width ``W``                   sqrt(core area / 2), rounded to the 0.27 um rows     152.010 um
core height                        2 ``W``                                              304.020 um
utilization                        (``A_c`` + ``A_m``) / (2 ``W`` x ``W``)              58.06%
die                                core plus 1.08 um east and west, 2.16 um north and   154.170 x 308.340 um
                                   south
bank columns                       4 banks on a 2.16 um step, 43.2 um each              172.80 um tall
channel width                      between the faces of two columns                     42.46 um west,
                                                                                        42.52 um east
north band height                  core height - 172.80                                 131.22 um
=================================  ===================================================  ====================

These figures were derived once, at RTL freeze. The floorplan stage now
takes the core (152.01 x 304.02 um) and the die (154.17 x 308.34 um) as
fixed figures from ``flow/config.mk`` and reports the utilization against
that core, so a later synthesis can no longer move the outline. The
floorplan check (``make check_floorplan``) fails when the die, the core or
the 2:1 ratio differs from those figures, and ``make
check_floorplan_moved`` shows it failing on a copy of the placed block with
a die one site wider and one row taller.

The plan expected about 9,000 um2 of cells. The synthesized netlist came out
a third larger, mostly in the spectral stage, whose products are built from
digit partial products to meet the 781 ps period (run record Lane count at
the first synthesis). The width is rounded to whole rows, so the core
height is exactly twice the width. The margin above and below the core is
twice the side margin, so the die is exactly 2:1 as well, and a row of
eight instances is 1,233.36 um long.

With the macros at 32% of the core, the synthesized cells fill about 38% of
the area that is left to them. That low density is deliberate, because the
crossbar is bound by wiring rather than by cells. After placement, the
clock tree and repair, signoff-2 counts 98,356 placed cells (taps and
fill aside) with 14,526 um2 of cell area. With the 194 um2 of tap cells
and the macros, the placed core is 63.76% full. Release 1.1 has 94,026
placed cells and 14,172 um2, mostly for fewer hold buffers.

Macro placement
---------------

The floorplan script finds each macro by its cell and instance name and
places it from the synthesized areas, so the positions follow the netlist
rather than fixed coordinates. Bank ``g_half[h].g_bank[b]`` is bank
8h + b. Bank bit 3 selects the half, bit 2 the column within the half, and
bits 1:0 the row from the south edge. Coordinates are the lower left corner
of the macro, from the die's south-west corner.

============================  ===============  ======================  ======  ===========
macro                         role             origin x, y (um)        orient  pins face
============================  ===============  ======================  ======  ===========
``fakeram_256x64`` x 4        banks 0 to 3     1.080, rows below       MY      east
``fakeram_256x64`` x 4        banks 4 to 7     60.264, rows below      R0      west
``fakeram_256x64`` x 4        banks 8 to 11    77.112, rows below      MY      east
``fakeram_256x64`` x 4        banks 12 to 15   136.350, rows below     R0      west
``fakeram_256x128``           twiddle table    68.742, 174.960         R0      west
``fakeram_256x128``           window table     19.116, 198.720         MY      east
``fakeram_256x64``            peak list        103.464, 248.400        R0      west
============================  ===============  ======================  ======  ===========

The four bank rows start at y = 2.160, 45.360, 88.560 and 131.760 um. Each
channel is flanked by the eight banks of one half, whose pins all face the
lane between them. Only stages 3, 7 and 11 of the FFT send one read and one
write bus per lane across the centre, over the inner columns on M6.

Two rules of the floorplan come from the router rather than from the plan
(run record Detailed route stopped at the SRAM pins):

* Every macro's y origin is a multiple of 2.16 um, which is 45 M4 pitches
  and eight rows. The SRAM signal pins are M4 bars that lie on the M4
  tracks only at such an origin. On the 0.27 um row grid about half of the
  macros put their pins half a pitch off the tracks, and the router found
  no access point for 1,782 of them. This is also why the banks stand
  43.2 um apart rather than 42 um.
* The two inner columns stand back to back at the centre line, 0.128 um
  apart (one 0.054 um site at least). At 0.020 um their own M4 shapes broke
  the spacing rule.

Every macro keeps a 2 um halo in which no row is placed, so cells stay
clear of its pins. The inner columns and the twiddle table wall off the
centre line from the south edge up to y = 258.96 um, so no cell can sit
there. Stacked on the twiddle table, the peak list would end 2.8 um below
the core's north edge, with no rows left above it for the peak port. It
sits east of the twiddle table instead, 18 um from it and 16 um below the
core's north edge. The 18 um gaps beside the window and the peak list keep
every row piece long enough to carry a tap cell.

Channels and the north band
---------------------------

At two lanes each channel holds one butterfly lane and its half of the
crossbar. A channel offers about 38.5 um of rows between the halos over
172.8 um of height, about 6,600 um2. Spectral reads from the banks are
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

Pins are placed from the pin order file ``flow/arosa_ppe.pin_order``, which
is delivered with the block as it stands, and they move only through it.
Each row of that file gives its edge, layer, first pin centre and pitch,
and then its ports in order. Positions are pin centres from the die's
south-west corner. The pin check (``make check_pins``) holds every pin of
the LEF abstract to the routed DEF and to this file, and finds all 174
chained pairs at equal offsets and layers.

=================================  =======  =======  ======  ============================================
group                              edge     layer    pitch   position (um)
=================================  =======  =======  ======  ============================================
stream and register port, 174      west     M4       0.48    y = 180.972 to 264.012, which is the bank
pins                                                         top (174.96), the 2 um halo and 4 um more
partners of the west pins          east     M4       0.48    same offsets as on the west edge
peak port, 66 pins                 north    M5       0.48    x = 95.964 to 127.164, centred over the
                                                             peak list
``clk``, ``rst_n``, ``scan_en``    south    M5       0.48    x = 39.036, 39.516 and 39.996, in the
                                                             middle of the west channel
scan chains 0 to 7, 16 pins        south    M5       0.48    x = 30.876 to 38.076, just west of ``clk``
``cfg_clk``, ``cfg_rst_n``,        south    M5       0.48    x = 115.068 to 123.228, in the middle of
chains 8 to 15, 18 pins                                      the east channel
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

=====  ==========  ======  ================================================  ==============
layer  direction   pitch   use                                               routed wire
=====  ==========  ======  ================================================  ==============
M1     vertical    36 nm   cell pins, rails
M2     horizontal  36 nm   rails, local signals                              97.6 mm
M3     vertical    36 nm   local signals                                     159.7 mm
M4     horizontal  48 nm   signals, SRAM pins, west and east block pins      129.0 mm
M5     vertical    48 nm   signals, straps, clock nets, north and south      118.0 mm
                           block pins
M6     horizontal  64 nm   signals, straps, buses across the centre line,    99.3 mm
                           clock nets
M7     vertical    64 nm   signals, straps that carry the chip's feed,       71.7 mm
                           clock nets
M8     horizontal          the chip's grid, not used by the block
M9     vertical            the chip's grid, not used by the block
=====  ==========  ======  ================================================  ==============

Signals are routed on M2 to M7, and clock nets on M5 to M7. The routed wire
lengths are those that signoff-2 reads from the final layout. The SRAMs
block M1 to M4 over their whole area, so only M5 to M7 pass over them.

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

The M7 straps run the full core height (y = 2.15 to 306.19 um) and are the
block's supply pins, 14 of each net. VDD straps lie at x = 9.18 um plus
multiples of 10.8 um, and VSS straps 5.4 um west of them. Over each SRAM a
grid of its own puts M5 straps on the macro's M4 supply bars and joins them
to the M6 straps above, with a 1 um halo so that the core straps still reach
the last rail beside each macro. The vias from M6 to M7 are placed at a cut
pitch of 0.34 x 0.08 um, because the default via arrays put cuts closer
than the V6 spacing rule allows.

The chip's M8 straps run east to west at a 40 um pitch for each rail and
land on every M7 strap of the same net that they cross. The flow assumes
VDD straps at y = 10 um plus multiples of 40 um and VSS straps 20 um
further north. On the built grid that gives 112 VDD landing points (eight
heights from 10 to 290 um) and 98 VSS landing points (seven heights from
30 to 270 um). Sign-off feeds VDD and VSS only at these points
(``signoff/arosa_ppe.power.toml``, generated from the landing report),
because a feed along the whole M7 strap would hide the drop along the
straps.

IR drop
~~~~~~~

The limit is 2% per rail, which is 14 mV at the typical 0.7 V. Signoff-2
feeds the grid only at the landing points and finds these worst static
drops on the workload power of 118.0 mW at TT:

=====  ===========  ======  ==========================================
rail   drop (mV)    drop    worst point
=====  ===========  ======  ==========================================
VDD    6.96         0.99%   clock buffer in the west channel
                            (57.6, 65.1 um)
VSS    7.71         1.10%   bank 12 in the south-east corner
                            (144.7, 22.9 um)
=====  ===========  ======  ==========================================

In that power the 19 SRAMs take about 3.6 mW each from their Liberty
models, more than the specification's 1.5 and 2.5 mW, so these drops are
estimates that rest on the macro models.

The hand estimate below shows where the drop arises. It spreads the
workload power that signoff-2 reports (118.0 mW) evenly over the core,
which gives 3.65 uA/um2 and 39.4 uA for each micron of one M7
strap, since each strap serves 10.8 um of width. Layer resistances are
those of the ASAP7 platform (M7 0.40 ohm/sq, so 0.74 ohm/um for a 0.544 um
strap). A strap fed at both ends of a span ``P`` drops ``r i P^2 / 8`` at
the middle. The end of a strap beyond the last landing, of length ``c``,
drops ``r i c^2 / 2``. The M5 straps also carry part of the north-south
current, and with ideal vias they would halve the M7 resistance, so the
table gives both bounds.

===================================================  ============  ============
worst point                                          M7 alone      M7 with M5
===================================================  ============  ============
middle of a 40 um span                               0.83%         0.41%
middle of a 100 um span (for comparison)             5.2%          2.6%
VDD, north end, 16.2 um past the last landing        0.54%         0.27%
VSS, south end, 27.8 um past the first landing       1.6%          0.80%
VSS, north end, 36.2 um past the last landing        2.7%          1.4%
===================================================  ============  ============

By hand the north end of every VSS strap, 36.2 um beyond its last
landing, is the weakest point, and at 40 um the spans meet the limit with
room to spare where a 100 um pitch would not. The sign-off analysis also
spreads current through M5, M6 and the SRAM grids, and it places the worst
VSS drop in the south instead, below the first VSS landing at 30 um, where
the banks draw most of the power. Both ends are within the limit in
signoff-2. A VSS strap of the chip within 20 um of the block's north or
south edge would shorten them.

Clocking
--------

``clk`` drives everything except the register port chain and the request
side of its crossing, which run on ``cfg_clk``. The ``clk`` tree is
planned rather than left to the defaults, because the centre line is
walled off by macros from the south edge to 259 um. The longest path from
the clock pin to a sink, at the north-east port registers, is about 370 um,
and a default RVT tree with one ICG level was estimated at about 460 ps at
SS.

The clock pin sits on the south edge in the middle of the west channel.
The root buffer stands next to the pin, and the trunk rises in that
channel to its top at about 156 um. Every ``clk`` sink is reached through
that point, from where the tree spreads back down both channels, crossing
the inner columns into the east channel, and over the north band. Clock
nets are routed on M5 to M7. Tree buffers are SLVT
``BUFx16f`` or ``BUFx12f``, while the flops stay on RVT. The SRAM clock
pins are taken off the net before the tree is built, because the tree
builder would give them a tree of their own well ahead of the registers.

Once the tree stands, each SRAM is clocked from a tap up its own branch of
the register tree. The typical-only SRAM views ask for 50 ps of hold at
every corner, while a register that launches into an SRAM has about 41 ps
of clock to output at FF, so an SRAM on a register leaf would need hold
buffers on nearly every input (3,736 of them in release 1.0). A tap is two
SLVT buffers, a ``BUFx4f`` beside the tap net's load nearest the SRAM and a
``BUFx12f`` at the clock pin. The tap climbs the branch from the nearest
leaf while the SRAM's worst input hold at FF is short of 25 ps. It stops
where a step would add more than 3 ps to a tree net, cost the SRAM's input
setup or read hold their floors, or clock the SRAM more than 45 ps ahead of
the latest register, since the SRAM clock pins count in the skew. They
count at the late end as well: where an SRAM would stay later than the
latest register, a step that adds less than that lead to its tree net is
taken, since a late SRAM is itself the latest sink. In release 1.1, 17
SRAMs are clocked from two levels above their leaf and two banks from three, about 50 ps ahead of the leaves at SS (report
``6_1_sram_taps.rpt``).

Release 1.2 puts 344 inferred clock gates (``ICGx4`` from synthesis, 8 to
32 register bits each) on 7,733 register bits that load with an enable,
about 5,000 of them on free leaves before. Placement gives the nets behind every gate
a weight of 20, so that a gate's registers gather into one cluster that the
gate drives, as the plan's cluster drivers do, and the tree builder balances
the gated clusters with the free leaves around them. The builder sizes the
gates by load among ``ICGx1`` to ``ICGx5``: the DC gates (``ICGx2p67DC``
to ``ICGx8DC``) are on the flow's don't-use list, since they load the clock
with 5.94 fF at CLK against 2.19 fF, with the same limit on GCLK (run
record ``runs/ports_02_two_resets.rst``, Clock gate cells). Without the weights
the placer scattered the clusters over their units, and the tree's wire grew
from 22,000 to 28,300 um. Two queries in the tree stage then move clock
edges where hold would otherwise take buffers. An SRAM tap that a whole
tree level would take past the skew limit climbs anyway and takes SLVT delay
buffers between its two buffers until it lands at the limit (17 of the 19
SRAMs). A gated cluster whose registers launch into short hold at FF takes
its gate's clock through one or two SLVT buffers, within the latest register
at SS (26 gates, report ``6_1_late_clusters.rpt``). The ECO on the routed
block picks the leaf buffer cells of the ``pk_ready`` class, whose setup and
hold both bind (run record Clock gating of the free registers).

The build departs from the plan in two points:

* The trunk, taken as the tree nets that reach no register or SRAM, has a
  rule of double spacing at the minimum width, not double width and
  spacing. The layers' width tables allow no wire of twice the minimum
  width, and a rule at the next legal widths left router violations (run
  record Clock trunk routing rule). The trunk's resistance is therefore
  that of a minimum-width wire.
* The four unit clock gates sit three to five tree buffers below the
  clock pin and each drives one to three tree buffers, read from the final
  database. They are not the cluster drivers that the plan describes, and
  the insertion delay below still meets the budget. The inferred gates of
  release 1.2 are, and 131 of them sit one level below a unit gate.

The budget below was the allotment for the SS corner with the 5% late
derate. The clock check measures the built tree at SS on the extracted
routes.

========================================================  ===========
part of the path                                          budget (ps)
========================================================  ===========
clock pin and root buffer                                 30
trunk and branches, about 370 um with SLVT repeaters      150
ICG as cluster driver                                     60
cluster wiring and the last buffer level                  75
5% late derate on the above                               15
total budget                                              330
limit in the specification                                380
========================================================  ===========

=============  =======  =======  ===========  ==============  =========  ============
clock          release  sinks    earliest     insertion       skew       tree
                                 (ps)         (latest, ps)    (ps)       buffers
=============  =======  =======  ===========  ==============  =========  ============
``clk``        1.0      15,114   249.2        284.9           35.7       576
``clk``        1.1      15,114   243.4        294.2           50.8       614
``clk``        1.2      15,130   255.9        304.3           48.3       501
``clk``        1.6      15,325   259.6        302.9           43.3       513
``clk``        1.8      15,338   268.1        315.3           47.1       804
``cfg_clk``    1.0      269      174.4        181.0           6.5        30
``cfg_clk``    1.1      269      174.3        181.3           7.0        30
``cfg_clk``    1.2      269      193.0        207.4           14.5       35
``cfg_clk``    1.6      272      181.0        197.3           16.2       27
``cfg_clk``    1.8      281      197.2        207.9           10.8       34
=============  =======  =======  ===========  ==============  =========  ============

Release 1.2 figures are those of the routed block of signoff-9 and
signoff-10 (``make check_clock``), on the flow's own extraction, as are
those of 1.0 and 1.1. Release 1.6 figures are those of signoff-27 and
release 1.8 figures those of signoff-40 (the block's layout of release
1.7), on the hand-off SPEF, whose extraction has the cut resistances and
equals the sign-off's. Release 1.8 builds the tree with smaller clock
gate cells (``ICGx1`` to ``ICGx5``) and more clock buffers. The gates add a cell to every gated
path, so the insertion grew by 10 ps, and the ``cfg_clk`` tree by 26 ps.

In release 1.1 the earliest ``clk`` sink is an SRAM clock pin, the bank
``g_half[1].g_bank[6]``, 50.8 ps ahead of the latest register, which is
the skew that bounds the SRAM taps. Both clocks are within the
specification's 380 ps and 60 ps in both releases. In signoff-2
the mean ``clk`` arrival at SS is 245.1 ps and the clock skew 32.4 ps. The
registers at the ``clk`` ports lie within 9.1 ps of the mean arrival
(39.1 ps allowed), and the worst clock pin slew at TT is 48.8 ps against
60 ps. All 606 tree buffers are SLVT, which is 0.62%
of the 98,356 cells that the SLVT share check counts on the final database
(fill, taps and macros not counted), against the specification's 28%.
In release 1.1 the 645 SLVT cells (the tree, the 38 SRAM tap buffers and
one hold buffer that the ECO changed) are 0.69% of 94,026.

The port registers on the west, east and north edges are at the far ends
of the tree, and the sign-off clock check holds registers on port paths
close to the mean arrival (for ASAP7, 5% of the period or 30 ps). Their
clusters are therefore balanced to the mean rather than to the longest
branch.

``cfg_clk`` has a small tree of its own from the south edge to the register
port chain along the west and east pin strips, with 10 ns of period.

Scan
~~~~

Scan is full, with sixteen chains and 15,364 scan flops. The flops are
swapped for scan flops after the floorplan, and the chains are stitched by
location after the first global placement, so that the placement sees
them. Once the clock tree stands they are stitched again in the order of
the clock leaves, because a ``QN`` to ``SI`` hop has no logic to absorb
skew. The flops of one leaf follow each other, and the chain takes as its
next leaf the nearest of those within 5 ps (at FF) of the latest leaf left,
so a hop between leaves captures at most 5 ps after it launches. Chains 0
to 14 run on ``clk`` with 1,006 or 1,007 flops each, and chain 15 runs on
``cfg_clk`` with 269 (scan chain report ``6_2_scan_chains.rpt``). In the ``shift`` mode ``scan_en`` is held at 1 and
both clocks run at 10 ns. ``scan_en`` reaches every flop and is buffered by
the placement's design repair.
