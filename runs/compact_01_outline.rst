Outline of the compact derivative
=================================

The release 1.4 job builds the block again, as the level
``arosa_ppe_compact``, on an outline of at most 85% of the block's die
(architecture plan, Release 1.4: the compact derivative). This record
gives the read of the released layout that chose the outline, the trials at
placement and global route, and the first routed run. Every figure names
the run or the database that gave it. The probes used for the trials (a
global route of the placed database with the route stage's layer settings,
and a count of the nets that cross the inner bank columns) were scripts
outside the repository; ``make region_density`` (``scripts/region_density.tcl``)
is committed and gives the densities by region.

Read of the released layout
---------------------------

Database: the routed block of release 1.3 (``build/arosa_ppe/final.odb``
and its stages, rebuilt at bbc78ba byte for byte equal to ``signoff-12``).

* Routing. The route stage's global route used 23.42% of the capacity over
  M2 to M7 (M2 15.8%, M3 28.9%, M4 30.3%, M5 16.3%, M6 28.1%, M7 21.0%).
  57 gcells were congested after the global route and 33 after repair, and
  41 of the 59 congestion marks were on M6. All but two of them lie on the
  edges of the two inner bank columns (x 55 to 61 um and 90 to 95 um) at
  mid height (y 70 to 100 um): M6 is the only horizontal layer that crosses
  a bank, and the lanes and the two crossbar halves talk across the middle
  there.
* Density by region (``make region_density``), cell area over row area:

  ==============  ==================  ==================  ==================
  region          rows (um2)          at placement        routed
  ==============  ==================  ==================  ==================
  north band      15,399.6            6,744.8 (43.8%)     6,989.6 (45.4%)
  west channel    6,593.0             3,192.2 (48.4%)     3,365.7 (51.0%)
  east channel    6,602.3             2,966.5 (44.9%)     3,127.5 (47.4%)
  all             28,594.9            45.1%               47.2%
  ==============  ==================  ==================  ==================

* Channel wiring. The east half's lane sits across the middle: 479 of its
  860 registers stand in the west channel at placement. 703 signal nets at
  placement (672 routed) have pins in both channels below the band.

What the read gives. The channels are the densest regions and hold their
cells at about 50%; the north band has the most row area and the most
slack. Routing capacity is three quarters unused, and the congestion there
is local, at the middle crossing. On the example outline of the plan
the rows shrink by 25% in total, the band's by 33% (it loses height while
the two 84 um tables keep theirs) and the channels' by 16% (they lose width
only). So the band goes from 44% to about 65% at placement and the channels
from about 47% to about 56%, with the crossing unchanged. Routing at 85%
of the area should stay near 28% of capacity.

Choice. The die must be twice as tall as wide and on the row grid (0.27 um
rows, 0.054 um sites) with the block's margins (1.08 um at the sides,
2.16 um above and below). The core's width must then be a whole number of
rows (0.27 um), and 139.86 um is the widest within 40,406.3 um2: die
142.02 x 284.04 um, 40,339.4 um2 (84.9% of the block's). The next step
down (core 139.59 um) takes away another 0.7% of the area, all of it from
rows, and the read gives no room for it: the band, which binds, already
reaches 60% at placement and 62.5% routed (below), against the placer's
target density of 70%. The release 1.3 netlist fills this core to 66.65%,
the derivative's starting utilization (``CORE_UTIL`` 0.6665, DR-13).

Settings of the level (``flow/levels/arosa_ppe_compact.mk``): the outline,
start, the block's north-band gaps (18, 18 and 16 um, which keep each row
piece beside a table at 14 um or more so that it gets a tap), the block's
``PLACE_DENSITY`` of 0.70, its own pin order file, and the placement
settings of the trials below. The floorplan, pin, grid and clock scripts
are the block's; they take the outline as settings and find the macros by
query.

Floorplan and pins
------------------

``flow/floorplan.tcl`` on the new outline: the four bank columns at x 1.08,
54.216, 71.010 and 124.200 um (die), 172.8 um tall as before; the channels
narrow from 42.46 and 42.52 um to 36.42 and 36.47 um. The twiddle table
stands on the centre line over the inner columns, the window table 18 um
from the west edge, the peak list 18 um east of the twiddle table and
16 um under the north edge. The north band is 106.92 um tall.

Pins (``flow/arosa_ppe_compact.pin_order``): the rows, layers and order of
the block's file, on M4 and M5 tracks. West and east rows start 6.012 um
above the bank tops as in the block (180.972 um); the north row is centred
on the peak list (90.108 um); the rows of ``clk`` and of ``cfg_clk`` start
at the centres of the west and east channels (36.012 and 105.948 um), and
the first eight scan chains' row ends two pitches west of the ``clk`` row
(27.852 um), as in the block. ``make check_pins`` passes on the derivative
(174 chained pairs at equal offset and layer).

Power grid: the block's strap widths and pitches, with the chip's M8
straps at 40 um per rail from 10 um (VDD) and 30 um (VSS) above the south
edge; the landing points are recomputed for the new outline (91 points on
each rail, ``signoff/arosa_ppe_compact.power.toml``, written by ``make
power_sources`` from the grid stage's landing report).

Trials at placement and global route
------------------------------------

Each trial is the placement stage on the same synthesized netlist, then a
global route of the placed database with the route stage's layers and
adjustment (no clock tree yet), read for its usage, congested gcells and
tightest area. Slack is the placement stage's (flow timer, SS, before the
tree). The release 1.3 placement, routed the same way, used 23.28% with 45
congested gcells, tightest 98% at (53.6, 134.5) um.

=====  =======================================  ========  =========  ===================  =====  =========  ========================  ========
trial  what changed                             WNS (ps)  TNS (ps)   band / west / east   usage  congested  tightest gcell            crossing
=====  =======================================  ========  =========  ===================  =====  =========  ========================  ========
0      the block's settings on the new outline  -133.5    -844.9     59.7 / 60.5 / 60.1%  28.4%  19         104% at (95.8, 83.2) um   738
1      lane gate's clock net at weight 1        -138.0    -861.3     59.7 / 60.4 / 60.1%  -      -          -                         -
2      each FFT half fenced in its channel      stopped   -          -                    -      -          -                         -
3      guides: each half's registers moved      -5.0      -9.7       60.2 / 59.9 / 60.3%  28.4%  36         102% at (23.9, 68.4) um   801
       into its channel after the first
       placement, then placed again
4      as 3, the moved registers held FIRM      -170.9    -12,462.7  60.4 / 58.8 / 61.4%  30.6%  277        103% at (94.6, 93.5) um   -
       through the placements that follow
6      as 3, the lane gate's weight kept        -67.0     -819.1     60.1 / 59.6 / 60.4%  28.7%  32         101% at (45.6, 120.8) um  -
=====  =======================================  ========  =========  ===================  =====  =========  ========================  ========

Trial 5 repeated trial 3 and gave the same placement. "crossing" counts the
signal nets with pins in both channels below the band.

* Trial 0. The worst paths all run from ``p_im[26]`` of the east half's
  lane, placed in the west channel at y 38 um, to its adder in the east
  channel at (102, 101) um. Repair buffered the net around the inner
  columns through the north band (buffers at (38, 250) and (95, 250) um),
  since no cell can stand on a bank. The east lane's multiplier part
  (``b_in``, the four multipliers, ``p_re``, ``p_im`` and the twiddle
  recoding) sat in the west channel, drawn by the twiddle table's west
  pins, and its adder part in the east.
* Trial 1. The lane gate clocks both lanes, and its clock net had the
  placement's weight of 20 (``GATE_NET_WEIGHT``); 1,523 of its 1,720
  registers still stood in the west channel at weight 1, so the weight was
  not the cause. The setting stays (``GATE_NET_UNWEIGHTED``), since a gate
  whose registers belong to both channels should not pull them together,
  and trial 6 read worse without it.
* Trial 2. The placer closes every region that holds cells to all other
  cells, whatever its type (GPL-0301: 103.8% of the remaining rows). The
  netlist names only the registers of a unit, so a fence would also shut
  the unit's own logic out of its channel. Not usable.
* Trial 3. ``PLACE_GUIDES`` (``flow/place_regions.tcl``) moves each
  register of ``u_fft_core.g_half[0]`` and ``g_half[1]`` that the first
  placement put outside its channel to its mirror image in its own channel
  (80 and 771 registers) and places again from there. The east lane's
  adder part then joins its multiplier, the split path is gone and the
  worst path is in the spectral stage (-5.0 ps). The multiplier part of
  the east lane stays at the twiddle table's west edge, so more nets cross
  (801 against 738).
* Trial 4. Holding the moved registers in place left the east lane's
  multiplier apart from the twiddle recoding and its logic: 277 congested
  gcells, -170.9 ps. Rejected.
* Trial 6. Without the lane gate setting the guides gave -67.0 ps (the
  spectral stage's ``mode`` register and its fanout) and 32 congested
  gcells.

Trial 3 was taken: it was the only one with placement slack near the
target, at routing usage and congestion like the block's.

Density by region in the chosen flow (``make region_density``, the run of
8247ae0):

============  ==========  ===============  ===============  ===============
region        rows (um2)  placement        after the tree   routed
============  ==========  ===============  ===============  ===============
north band    10,393.7    6,255.7 (60.2%)  6,456.0 (62.1%)  6,492.6 (62.5%)
west channel  5,554.5     3,325.1 (59.9%)  3,457.3 (62.2%)  3,488.8 (62.8%)
east channel  5,563.7     3,356.5 (60.3%)  3,499.1 (62.9%)  3,534.8 (63.5%)
all           21,511.9    60.1%            62.3%            62.8%
============  ==========  ===============  ===============  ===============

The band holds its units: the placer put part of the spectral stage
below the band, beside the banks it reads (its 5,473 registers stand at a
mean height of 158.6 um, against the band's bottom at 173.8 um; 2,137 of
them west of the middle and 3,336 east), and 693 of the apodizer's 711
registers east of the middle at a mean height of 182.7 um. That is the
plan's fallback (DR-15), taken by the placer. The band
stays under the channels. No unit was moved by hand.

First routed runs
-----------------

The route stage of the chosen flow (run of 8247ae0): global route after
the tree used 29.44% over M2 to M7 (M6 33.9%, M4 35.8%, M3 37.6%), with 71
congested gcells after the global route and 45 after repair; the tightest
area read 104% of what detailed routing can fill at (35.3, 78.7) um, and
0.0% of the die above 100%. Detailed routing ended with no violation.

The congestion sits where the block's does, on the inner columns' edges at
mid height (x 50 to 59 and 80 to 89 um, y 80 to 99 um), on M6. Its cause is
the traffic across the middle: of the 801 nets that cross at placement,
346 are driven by or reach the crossbar halves (the far-half reads and
writes of stages 3, 7 and 11 that the bank map allows), 115 belong to the
spectral stage, which reads both halves, 212 are unnamed logic between
them, and 79 are the east lane's multiplier-to-adder wires. The crossbar
and spectral crossings are the architecture's (architecture plan, Bank
map); the lane's would go with a twiddle table facing east, which would
move the west lane's instead. The hot spot is therefore not relieved
below the block's level: the tightest gcell reads 104% against the
block's 102%, and detailed routing closes with no violation. This is listed
as open in the release notes.

The layout picture of the derivative is ``doc/layout_compact.png`` (``make
readme_image LEVEL=arosa_ppe_compact``); the release run's picture is in
its record.
