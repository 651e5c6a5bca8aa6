Arosa-PPE integration notes
===========================

The chip places eight instances of Arosa-PPE in one row, abutted east to
west. The sub-band stream and the register port enter instance 0 on its
west edge and pass through every instance to the east end of the row. Each
instance sends its peak records north to the collector at the end of the
row. The block is one hard macro with its own power grid up to M7, and the
chip's M8 and M9 run over it.

Release 1.5 adds spare cells and decap to the base layers of both levels
and a stage for metal-only changes; the last section describes them, with
the figures of its release run signoff-23. The clock, row timing and
balance figures are those of release 1.8, from its release run signoff-40.
The other figures here are those of release 1.3, from its release run
signoff-12 and the hand-off views that it built, unless a figure names an
earlier release or another run. Release 1.3 keeps the routed block of
release 1.2 (the DEF and netlist of signoff-10 byte for byte, the GDS but
for the dates in its headers) and mends
its hand-off: the models' ``scan_en`` arcs, the models in the plain timer,
and the timing of the row from the models (release notes, Release 1.3).
Release 1.1 kept release 1.0's RTL, outline, pins and pin order and
changed the layout from the clock tree on; release 1.2 kept the outline,
pins and pin order and gated the free registers.

Abutment and the pin order
--------------------------

Instances touch die edge to die edge with no gap. The die is 154.17 x
308.34 um, so the row is 1,233.36 um long. The pins stand where the pin
order file ``flow/arosa_ppe.pin_order`` puts them. It lists each row of
pins with its edge, layer, first pin centre and pitch, followed by its
ports in order, and it is delivered as it is.

=========  =====  ==========  =====  =====================================================
edge       layer  first (um)  pitch  ports, from south to north or west to east
=========  =====  ==========  =====  =====================================================
west       M4     180.972     0.48   ``sb_in_valid``, ``sb_in_ready``, ``sb_in_tag[0:8]``,
                                     ``sb_in_data[0:63]``, ``cfg_in_req``, ``cfg_in_ack``,
                                     ``cfg_in_we``, ``cfg_in_addr[0:31]``,
                                     ``cfg_in_wdata[0:31]``, ``cfg_in_rdata[0:31]``
east       M4     180.972     0.48   the same list with ``_out_`` for ``_in_``
north      M5     95.964      0.48   ``pk_valid``, ``pk_ready``, ``pk_data[0:63]``
south      M5     30.876      0.48   ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``,
                                     ``scan_out[7]``
south      M5     39.036      0.48   ``clk``, ``rst_n``, ``scan_en``
south      M5     115.068     0.48   ``cfg_clk``, ``cfg_rst_n``, ``scan_in[8]``,
                                     ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``
=========  =====  ==========  =====  =====================================================

Every ``sb_in_*`` and ``cfg_in_*`` pin on the west edge has its
``sb_out_*`` or ``cfg_out_*`` partner on the east edge at the same offset
and on the same layer, so the chained nets of two neighbours connect where
their pins meet and need no routing at the chip level. The pin check
(``make check_pins``) reads the LEF abstract, the routed DEF and the pin
order file. On release 1.3, as on every release before, it finds all 453
pins of the abstract (451 signal pins and the two supplies) with the shape and layer of the DEF, every
signal pin on its edge at the place that the file gives it, all 174 chained
pairs matched, and the abstract's size equal to the die.

Chains along the row
--------------------

Every chained port is registered at its pin, behind the port buffer that
the layout adds, so each side of an abutted pair uses far less than the
budget that the other side allows.

=================  ===========  =========================  ===========================================
chain              clock        budget outside the block   path through an instance
=================  ===========  =========================  ===========================================
sub-band stream    ``clk``      312 ps in, 312 ps out      registered, beats leave the east edge at
                                                           most 3 edges after they are accepted
register port      ``cfg_clk``  5 ns in, 5 ns out          request and acknowledge registered at each
                                                           instance, one hop per instance
peak records       ``clk``      508 ps in, 508 ps out      each instance's own port on its north edge
=================  ===========  =========================  ===========================================

At the ends of the row:

* The channelizer drives ``sb_in`` of instance 0, and the chip's register
  master drives ``cfg_in`` of instance 0.
* The chip should hold ``sb_out_ready`` of instance 7 high, or take its
  beats. Beats that no instance owns leave there, and a low ready would
  stall the whole row.
* The chip should answer an access that passes instance 7, for example by
  tying ``cfg_out_ack`` to ``cfg_out_req`` and ``cfg_out_rdata`` to 0.
  Otherwise an access with too large a hop count never completes.

The peak port of each instance has 66 pins on M5 on its north edge, from
95.96 to 127.16 um east of the die's west edge, centred over its peak list.
The collector bus runs the length of the row to the collector at one end.
The block is timed with a 12 fF load on each peak output, which is only
about 60 um of M5 (0.17 fF/um) plus one cell input, so the chip places a
buffer or register close to each pin. The chip's own path, wire and
repeaters to the collector and back for ``pk_ready``, must fit in the
508 ps. The ``pk_ready`` input is the block's tightest path, with 22.1 ps of
setup slack at SS for its class (signoff-10 and signoff-12; 14.9 ps in
release 1.0).

Tags, hop counts and stream order
---------------------------------

Each instance takes the sub-bands whose tags match its ``TAG_MATCH`` and
``TAG_MASK`` registers and forwards all others. The default mask takes
``tag[2:0]``, so instance ``n`` should be given ``TAG_MATCH`` = ``n`` and then
owns the 64 tags with ``tag mod 8 = n``. All instances leave reset with
``TAG_MATCH`` = 0, so they must be set before the first scan. The mask
should give every instance many tags, as the default does, because the
restart that realigns an instance after lost beats needs consecutive own
sub-bands with different tags (Arosa-PPE interface, Restart on a tag
change).

The register port addresses instance ``n`` with hop count ``n`` in
``addr[31:28]``, counted from the west end. After power-up the window and
twiddle tables must be written through the register port before the first
sub-band, and they keep their contents through both resets.

An instance that is still processing takes its next own beat and at most
one beat after it, and then holds ``sb_in_ready`` low, so everything behind
them waits. To avoid stalling the row, the chip must place one instance's
sub-bands far enough apart in stream order (Arosa-PPE specification, Input
beats). The block is built with two lanes, where a sub-band takes 16,528
cycles with own sub-bands back to back (Arosa-PPE specification, Cycle
budget). One stream position is 2,048 cycles, so nine positions (18,432
cycles) are needed. The default order gives eight positions, or 16,384
cycles, so the row stalls for 144 cycles in every round of eight
sub-bands. A round then takes 16,528 cycles (12.9 us), and the 64 own
sub-bands of a scan clear in about 0.83 ms, inside the 1 ms budget of the
specification.

A long low ``pk_ready`` at one instance fills its peak list, then holds its
next sub-band, and so stalls the stream of the whole row (Arosa-PPE
interface, Back-pressure). The collector should therefore take records
from every instance at a fair rate. A sub-band's records end with a closing
record, except when ``rst_n`` of that instance cut it short.

Clocks and resets
-----------------

``clk`` (1.28 GHz) enters on the south edge in the middle of the west
channel, and ``cfg_clk`` (100 MHz, asynchronous to ``clk``) under the east
channel. The port budgets count from the block's own clock, as it arrives
at the registers: each input and output delay is referenced to a register
near the mean arrival of its clock's tree. The chip must therefore balance
its clock to the clock pins of the block's registers, not to the block's
clock pin, and take the insertion delay from the Liberty model of the
corner, whose clock tree arcs give it.

===========  ======  ==========================  ======================
clock        corner  insertion, min to max (ps)  skew at the registers
===========  ======  ==========================  ======================
``clk``      SS      244.8 to 300.3              47.1 ps (clock check)
``clk``      TT      194.7 to 237.4
``clk``      FF      168.8 to 204.5
``cfg_clk``  SS      177.4 to 198.0              10.8 ps (clock check)
``cfg_clk``  TT      143.2 to 156.5
``cfg_clk``  FF      124.1 to 136.8
===========  ======  ==========================  ======================

The insertion figures are the block's earliest and latest register
latencies without derates at the clock slew of a ``BUFx4`` driver, which
the model check holds the models' clock tree arcs to within 0.2 ps
(signoff-40). The clock check (``make check_clock``, signoff-40) reads
315.3 ps of insertion for ``clk`` at SS to the latest sink and 207.9 ps
for ``cfg_clk``, within the specification's 380 ps, with 47.1 and 10.8 ps
of skew, on the hand-off SPEF, whose extraction has the cut resistances
and equals the sign-off's; the plain timer agrees on the hand-off views
within 1 ps (``make check_clock_cross``). It reads the late arrival with
the constraints' 5% derate, and the latencies above carry none, so it
reads longer. Its skew counts the SRAM clock pins too, which since release
1.1 are clocked up to about 50 ps ahead of the latest register, and from
release 1.8 never stay after it where a tap step can help (Arosa-PPE
floorplan, clocking and power, Clocking). The SRAMs have no port paths, so
this changes nothing at the pins. Releases up to 1.5 read these figures on
the flow's own extraction, which counts every via as a short (release
1.5: 320.2 ps and 55.5 ps for ``clk``; 323.3 ps and 53.8 ps with the cut
resistances).

The port budgets count from the clock's arrival at one reference
register of each clock, which the hand-off constraints name for each
corner. From the hand-off netlist, SPEF and constraints, with the
constraints' derates (signoff-12, ``make row_timing``):

===========  ======  =====================================================  ==============
clock        corner  reference register                                     arrival (ps)
===========  ======  =====================================================  ==============
``clk``      SS      ``u_fft_core.u_tables.window_table_word[101]``         244.7 to 292.7
``cfg_clk``  SS      ``u_cfg_chain.west_wdata[13]``                         176.7 to 206.0
``clk``      FF      ``u_back_end.u_spectral.u_odd_im_low.partial[0][22]``  165.9 to 193.0
``cfg_clk``  FF      ``u_cfg_chain.east_rdata[17]``                         120.9 to 139.2
===========  ======  =====================================================  ==============

A chip that times an instance from its model puts the budgets of the
row's ends and of the peak port at those arrivals after the instance's
clock pin: the latest for a launch and a hold capture, the earliest for a
setup capture (constraints/arosa_ppe_row.sdc does so).

Row timing and clock balance
----------------------------

``make row_timing`` times the row of eight instances from the delivered
models in the plain timer (SS for setup and hold, FF for hold), with both
clocks at every instance's clock pin together, 23 ps setup and 8 ps hold
uncertainty, and no wire between neighbours. Every link meets setup and
hold (signoff-40; the method is in the run record Row timing from the
delivered models):

=======================  ===========  ========  =======  =======
link between neighbours  clock        setup SS  hold SS  hold FF
=======================  ===========  ========  =======  =======
stream forward           ``clk``      +268.6    +224.8   +91.6
stream back (ready)      ``clk``      +229.7    +270.3   +115.8
register port forward    ``cfg_clk``  +9400.4   +262.7   +121.0
register port back       ``cfg_clk``  +9492.8   +256.1   +108.9
=======================  ===========  ========  =======  =======

**Balance requirement.** Between the clock pins of any two neighbours the
chip must keep the ``clk`` skew within 91.6 ps and the ``cfg_clk`` skew
within 108.9 ps, either way, on top of the 23 ps setup and 8 ps hold
uncertainty. Hold at FF binds both: a later clock at the east neighbour
eats the forward links' hold, an earlier one the links' back; the
forward link binds ``clk`` and the back link ``cfg_clk``. Neighbours
exchange data in one cycle, so the chip should balance ``clk`` at all
eight instances to the same insertion.

``rst_n`` (for ``clk``) and ``cfg_rst_n`` (for ``cfg_clk``) are active low
and asynchronous at the pins. Inside, each passes through a two-flop
synchronizer and acts synchronously, so the clock must run while its reset
is low. The block bounds the path from each reset pin to its synchronizer
at 781.25 ps without clock latency, and the models carry that bound as a
setup arc, so the chip needs no timing relation between a reset and either
clock.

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

Power
-----

The block's grid ends at M7. Its M7 straps (0.544 um wide, 14 of each net,
one strap of each net every 10.8 um) run the full core height and are its
supply pins in the LEF abstract. The chip's M8 straps are assumed to run
east to west at a 40 um pitch for each rail and to land on every M7 strap
of the same net that they cross, with VDD straps at 10 um plus multiples of
40 um above the die's south edge and VSS straps 20 um further north. That
gives 112 VDD and 98 VSS landing points, and the block's IR analysis feeds
it only there. A different offset moves the landing points and changes the
block's drop.

The limit of 2% static IR drop per rail is the block's share, measured from
the landing points down to the cells. The drop in the chip's M8 and M9 and
in its supply network adds to it and is the chip's share. The block takes
0.95% on VDD and 1.09% on VSS with the 40 um pitch (releases 1.2 and 1.3,
signoff-10 and signoff-12; 1.02% and 1.10% in release 1.1, 0.99% and
1.10% in release 1.0). The weak
points are the strap ends beyond the outermost landings, 27.8 um at the
south and 36.2 um at the north end of each VSS strap. A VSS strap of the
chip within 20 um of the block's north or south edge would shorten them
(Arosa-PPE floorplan, clocking and power, IR drop). At a 100 um pitch the
block would not meet its limit.

The specification's SRAM power is 1.5 mW per ``fakeram_256x64`` and 2.5 mW
per ``fakeram_256x128`` at full rate, 30.5 mW for the 19 macros. Release
1.1 drew 118.2 mW on the workload run at TT, with each SRAM at about 3.6 mW
from its Liberty model plus those figures, so every total is an estimate.
Releases 1.2 and 1.3 draw 110.4 mW on the same run (signoff-9 and
signoff-12), 9.2 mW of it in the clock network and registers, against
16.7 mW in release 1.1; over the streaming window after the tables load
they draw 128.5 mW, 17.4 mW of it in the clock network and registers,
against 24.7 mW.

Scan
----

Scan is full, with sixteen chains on the south edge (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``cfg_clk``, which holds 269 flops. In release 1.3 the ``clk`` chains held
1,006 or 1,007 flops each (table below). From release 1.5 they also hold
the spare flops: 1,020 each on ``arosa_ppe`` (1,021 on chain 14) and 1,017
or 1,018 on the derivative, whose scan order files give each chain's length
and parity.
In shift both clocks run at 10 ns with ``scan_en`` at 1, so a full load
takes 1,007 shift cycles in release 1.3 and 1,021 on the block of release 1.5. Each scan flop passes its inverted output to the
next, so a chain inverts or not by the parity of its inverting stages. In
function ``scan_en`` must be held at 0, since the block is timed only with
that value.

Since release 1.1 the chains are stitched again once the clock tree stands,
in the order of the clock leaves: the flops of one leaf follow each other,
and a hop between two leaves captures at most 5 ps (at FF) after it
launches, mostly before. The scan order file
(``arosa_ppe.scan_chains`` among the hand-off views) gives each chain's
ports, clock, length, parity and flops in shift order, traced from the
routed netlist. The scan shift simulation (``make check_scan``) shifts
through all sixteen chains of the final netlist.

======================================  ===========  ===========  =======
chains                                  clock        flops each   inverts
======================================  ===========  ===========  =======
0, 1, 3, 4, 6, 7, 9, 10, 12, 13         ``clk``      1,006        no
2, 5, 8, 11, 14                         ``clk``      1,007        yes
15                                      ``cfg_clk``  269          yes
======================================  ===========  ===========  =======

Hand-off views
--------------

``make handoff`` builds every view from the routed block into
``build/arosa_ppe/handoff/``, and ``make signoff`` builds them after the
sign-off run. None of them is committed. The Liberty models' figures and
the SPEF rest on the typical-only SRAM views wherever a path touches an
SRAM, but no port arc does (no worst port path at SS passes through an
SRAM), so the models' port arcs are not estimates of that kind.

==================  ======================================================================
view                how it is made
==================  ======================================================================
GDS                 the routed block merged with the cell layouts, SRAMs as black boxes
LEF abstract        written from the routed database, with every pin's layer and shape,
                    the M1 to M7 obstructions over the whole die and VDD and VSS on their
                    M7 straps
Liberty, SS TT FF   one session a corner on the routed database with the extraction below,
                    propagated clocks and the functional constraints without input
                    drivers, so that no arc counts a driver (``arosa_ppe_SS.lib`` and so on)
netlist             the final netlist with scan, fill and taps left out
SPEF                extracted from the routed DEF with the platform's cut resistances, the
                    same extraction as the sign-off's, one file for every corner since the
                    kit has one set of rules
SDC                 each mode at each corner with the port budgets resolved to plain
                    delays and reference pins, read back in the plain timer without the
                    sign-off helper (``arosa_ppe_func_SS.sdc`` and so on)
pin order           ``flow/arosa_ppe.pin_order`` as it stands
scan order          each chain traced from ``scan_in`` to ``scan_out`` in the routed netlist,
                    which fails unless every scan flop sits on exactly one chain of one
                    clock (``arosa_ppe.scan_chains``)
==================  ======================================================================

The port budgets' reference register near the mean clock arrival can
differ between corners, so the SDC comes as one file for each mode and
corner.

The models are written in each corner's own session, because with several
corners loaded the fast model would get the slow clock-to-output and hide
hold misses at the chip. The functional constraints are read with the scan
enable free and the functional cuts on the scan ports lifted, so one model
holds the arcs of both modes. ``scan_in[0:14]`` have setup and hold arcs to
``clk`` and ``scan_in[15]`` to ``cfg_clk``, each ``scan_out`` has
clock-to-out arcs to its chain's clock, and ``scan_en`` has setup and hold
to ``clk`` and a setup arc to ``cfg_clk`` without that clock's latency. The
resets and ``scan_en`` toward ``cfg_clk`` are bounded without clock
latency in the block, so those arcs come from a second model for each such
port, written with only the registers that end that port's bounded paths
at zero latency; the port's arcs toward other clocks stay those of the
first model. In release 1.2 one second model with all those registers at
zero latency gave the whole ``scan_en`` pin, and its setup to ``clk`` was
judged at a ``clk`` synchronizer without its latency, 52.7 to 88.4 ps
stricter than the block (run record Hand-off models of release 1.2).

The models' setup and hold checks already carry the block's 5% OCV derate.
Their delay arcs (clock-to-out and the clock tree) do not, so the chip
applies its own derate to the model's delays and none to its checks, with
its own clock uncertainty. The model writer leaves out exceptions with
``-to``, which can only make a model tighter than the block.

The model check (``make check_models``) times each corner's model in a
wrapper of one instance and the routed block itself under the same
constraints (the specification's drivers and loads, the clock as built,
the hand-off SPEF), in the mode in which the specification constrains each
port: the stream, register and peak ports in ``func``, the scan ports in
``shift``, and ``scan_en`` in ``shift`` with the enable free. It compares
every port's setup, hold and clock-to-out, and the clocks' insertion, and
fails on a difference above 10 ps (0.2 ps for the clock tree arcs) or on
any port or arc that it cannot find. On release 1.3 it judged 1,800 arcs
at each corner and passed (signoff-12).

======  ================================  =====================================
corner  largest difference                port and arc
======  ================================  =====================================
SS      0.66 ps                           ``cfg_out_we`` clock-to-out, fall
TT      0.58 ps                           ``scan_out[1]`` clock-to-out, fall
FF      0.43 ps                           ``cfg_out_addr[22]`` clock-to-out, fall
======  ================================  =====================================

``scan_en``'s setup to ``clk`` is within 0.12 ps at every corner. Release
1.2 failed the check on those arcs alone (52.7 to 88.4 ps over the block),
release 1.1 passed it (largest differences 1.20, 0.77 and 1.15 ps), and
release 1.0 read 1.16, 2.24 and 2.40 ps. ``make check_models_fault`` moves
the SS setup arc of ``sb_in_valid`` by 20 ps in a copy of the model, and
then the latest clock tree arc of ``clk`` by 0.5 ps, and the check fails
on exactly that arc each time (19.88 and 0.68 ps).

The plain timer (OpenSTA) reads each corner's model on the same wrapper
and times every port in ``func``, ``shift`` and ``shift`` with the enable
free (``make handoff``, step ``model_timing``): 451 of 451 ports are timed
at SS, TT and FF, with no fault (signoff-12). Its figures differ from the
block's by up to 26.2 ps on ``pk_ready`` at SS, because the constraints
load every ``pk_*`` port with 12 fF, ``pk_ready`` too, and the plain timer
counts that load on an input where the flow's timer does not. The stops of
that timer in releases 1.1 and 1.2 were the model check script's, which
read freed path ends; it now reads each search's ends before the next.

What was not run
----------------

* The models' minimum period and pulse width arcs are not compared with
  the block, since the check has no block figure for them.
* The row is timed from the models in the functional mode only, with no
  wire between neighbours and the scan ports left unchained. No flat timing
  of eight routed netlists has run, and no chip-level clock tree, so the
  balance requirement above is the block's figure, not a check of a chip.
* The LEF abstract has no antenna figures, because the ASAP7 kit on this
  machine has no antenna rules and its LEFs give no pin antenna areas, and
  the sign-off's antenna check has no rules to judge. It also blocks the
  six implant layers over the die.
* The SRAM views are typical only, so every SRAM path, the SRAM power and
  the IR drop that follows from it are estimates.

The compact derivative (release 1.4)
------------------------------------

Release 1.4 adds a second level of the same block, ``arosa_ppe_compact``:
the same RTL (``LANES`` = 2), testbench, constraints, clocks, modes, port
budgets, pin order and scan structure on a smaller die. A chip uses either
block in its row, eight of the same kind; the two never abut. The
derivative's views carry its own name (``arosa_ppe_compact.gds``,
``.lef``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``.v``, ``.spef``,
``_func_SS.sdc`` and the rest, ``.pin_order``, ``.scan_chains``): its GDS
top cell, LEF macro, Liberty cell and library, netlist module, SPEF design
and the constraints' current design are all ``arosa_ppe_compact``, so a
chip library holds both blocks without a clash. The standard cells and the
two SRAM masters are the same in both. The figures of this section are
those of the release run signoff-13 of release 1.4 and the views that it
built (run record ``runs/signoff_13_release.rst``).

**Outline and row.** The die is 142.02 x 284.04 um (40,339.4 um2, 84.9% of
the block's), the core 139.86 x 279.72 um at (1.08, 2.16) um, so a row of
eight is 1,136.16 um long instead of 1,233.36 um. The bank columns are
unchanged in height (172.8 um), so the north band, which holds the stream
and register pin rows, starts at the same height; the channels and the band
are narrower (run record Outline of the compact derivative).

**Pins.** ``flow/arosa_ppe_compact.pin_order`` keeps the block's rows,
layers and order, at positions derived from the new edges:

=========  =====  ==========  =====  ============================================
edge       layer  first (um)  pitch  ports, from south to north or west to east
=========  =====  ==========  =====  ============================================
west       M4     180.972     0.48   as the block's west row
east       M4     180.972     0.48   as the block's east row
north      M5     90.108      0.48   ``pk_valid``, ``pk_ready``, ``pk_data[0:63]``
south      M5     27.852      0.48   ``scan_in[0]``, ``scan_out[0]`` to
                                     ``scan_in[7]``, ``scan_out[7]``
south      M5     36.012      0.48   ``clk``, ``rst_n``, ``scan_en``
south      M5     105.948     0.48   ``cfg_clk``, ``cfg_rst_n``, ``scan_in[8]``,
                                     ``scan_out[8]`` to ``scan_in[15]``,
                                     ``scan_out[15]``
=========  =====  ==========  =====  ============================================

The chained pins stand where the block's do, 180.972 um up the west and
east edges, so the chip's rows of either block have their stream and
register nets at the same height; all 174 chained pairs are at equal
offset and layer (``make check_pins LEVEL=arosa_ppe_compact``).

**Grid and landing points.** The block's grid: 0.544 um M7 straps, one of
each net every 10.8 um, 13 of each net on the narrower core, running the
full core height. With the chip's M8 straps at 40 um per rail (VDD at 10 um
plus multiples of 40 um, VSS 20 um further north) there are 91 landing
points on each rail: VDD at 10 to 250 um, VSS at 30 to 270 um
(``signoff/arosa_ppe_compact.power.toml``). The strap ends beyond the
outermost landings are 31.9 um at the north end of each VDD strap and
27.8 um at the south end of each VSS strap. Static IR drop at the
workload's power, fed at those points, is 0.98% on VDD and 1.05% on VSS
(signoff-13), against the block's 0.95% and 1.09%.

**Clock.** The tree keeps the block's plan. Insertion at SS is 315.6 ps
(``clk``) and 201.9 ps (``cfg_clk``), skew 54.8 ps and 16.0 ps (``make
check_clock`` on the hand-off SPEF, signoff-40); the models' insertion at
SS runs from 240.2 to 300.6 ps (``clk``) and from 170.6 to 192.3 ps
(``cfg_clk``), and the models' clock tree arcs are within 0.2 ps of the
block's register latencies. The ``clk`` root
buffer stands at the pin (release notes, Release 1.4).

**Row timing and balance.** The row of eight derivatives, timed from its
models as for the block, meets setup and hold on every link (signoff-40):

=======================  ===========  ========  =======  =======
link between neighbours  clock        setup SS  hold SS  hold FF
=======================  ===========  ========  =======  =======
stream forward           ``clk``      +320.6    +193.9   +79.9
stream back (ready)      ``clk``      +208.1    +297.0   +140.7
register port forward    ``cfg_clk``  +9515.9   +226.2   +95.0
register port back       ``cfg_clk``  +9483.6   +264.9   +113.5
=======================  ===========  ========  =======  =======

Neighbours tolerate 79.9 ps of ``clk`` skew and 95.0 ps of ``cfg_clk``
skew either way: the derivative's balance requirement, set by the forward
links' hold at FF.

**Not run for the derivative.** As for the block: no flat timing of eight
routed netlists, no chip clock tree, the models' minimum period and pulse
width arcs not compared, typical-only SRAM views. Beyond that, no run has
placed the two blocks in one chip.

Spare cells, decap and metal-only changes (release 1.5)
-------------------------------------------------------

From release 1.5 both levels carry spare cells and decap in their base
layers, so that a fix found after the base masks are made can be a change
of the metal layers alone. The figures of this section are those of the
release run of release 1.5, signoff-23 (run record ``runs/signoff_23_release.rst``),
which rebuilt the layouts of signoff-20 byte for byte.

**Spare cells.** Each cluster holds two ``SDFHx1``, two ``INVx2``, two
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI22x1``, one ``XOR2x1`` and a ``TIELOx1``, all RVT, in 6.86 um of one
row. Clusters stand on a grid laid from each region's own row edges, and
every placed cell lies within 20 um (Manhattan) of a spare of each type:

==========================  =====================  =====================
figure                      ``arosa_ppe``          ``arosa_ppe_compact``
==========================  =====================  =====================
clusters (band/west/east)   95 (55/20/20)          77 (41/18/18)
spare cells, area           1,330, 175.9 um2       1,078, 142.6 um2
worst reach                 19.06 um               18.82 um
==========================  =====================  =====================

Gate inputs and flop data are tied low through the cluster's tie cell
(net ``spare_REGION_NN_low``), and gate outputs are on no net. Spare
flops are clocked from a ``clk`` leaf of the tree like the registers
around them, with SE on ``scan_en``, and sit in the scan chains, so the
chains hold 15,570 flops on the block and 15,534 on the derivative. The
hand-off's ``LEVEL.spares`` lists every spare with its cell, the lower
left corner of its place, its orientation, cluster and region. A spare
flop that a change uses keeps a balanced clock and its place in its chain.

**Scan inputs in the models.** Some chains now start at a spare flop
(chains 2, 4, 7 and 12 of the block, chain 9 of the derivative), whose
``D`` is tied low. With ``scan_en`` held at 1 the library's ``SI`` check
for that state applies; with the enable free the timer keeps the
stricter unconditional check too, up to 10.9 ps more setup at SS. A scan
input is timed only in shift, so from release 1.5 each model takes its
scan inputs' arcs from a model written with ``scan_en`` at 1 (run record
``runs/handoff_03_spare_scan_arcs.rst``). Time the scan inputs in shift
with ``scan_en`` held at 1, as the delivered shift constraints do; with
the enable free the block has less setup margin on those chains than the
model shows.

**A metal-only change.** The change is written as a list of netlist edits
on the routed base, in the form of ``eco/rehearsal.edits``: ``disconnect
INST PIN [NET]``, ``connect INST PIN NET``, ``tie INST PIN`` (to the tie
net of the nearest cluster) and ``swap INST INST`` (two cells of one
master exchange names, so that a rebuilt register keeps its name).
``flow/metal_eco.tcl`` applies them to the base's final database,
refuses any edit that would add, remove, move or resize a cell (fill and
decap included), routes the touched nets again inside an incremental
global route, and writes the database, DEF, netlist and GDS. Any RTL or
test change that goes with it is a patch in ``eco/`` that make applies to
a copy, and the change is judged by a sign-off configuration of its own,
with the block's limits and a ``[frozen]`` table whose start is the
base's final DEF and which keeps ``base_layers``, ``pins``, ``pin_order``
and ``outline`` (``signoff/arosa_ppe_rehearsal.toml``). The same stage
and a copy of that configuration serve the derivative. ``make
check_eco_bad`` shows the stage stopping, with no database written, on
edit lists with one fault each (a line that is no edit, a connect to a pin
still on a net, a disconnect from the wrong net, an unknown instance, a
net with two drivers or none, a swap of two masters).

For ``arosa_ppe`` the steps are ``make rehearsal`` (the stage on
``build/arosa_ppe/final.odb``) and ``make signoff_rehearsal`` (frozen,
equivalence with the synthesized netlist and the RTL, routing, DRC, LVS
and timing), with ``make equiv_rehearsal`` for the project's own proof
and ``make check_scan_rehearsal`` for the shift of the mended chain.
The rehearsal of release 1.5 rebuilt one gate of the register port's read
path and one register of a slow control path on spares, and is described
in its run record (``runs/spares_02_rehearsal.rst``). It is not shipped:
the released layout is the base.

**Decap.** Every row gap that ``DECAPx1`` (four sites) fits holds decap
of its neighbours' threshold voltage, widest first; only gaps under four
sites hold filler. The kit has no Liberty for DECAP, so the capacitance
below is an **estimate** from the drawn gate area at 65 fF/um2 (run record
``runs/spares_01_plan.rst``), and decap leakage is in no power figure.
Against it stands the capacitance that each region's standard cells
switch in one cycle on the workload, their power over V squared f (1.59
pF per mW at 0.7 V and 1.28 GHz). Decap inside the SRAM abstracts is
unknown and not counted. The hand-off's ``LEVEL.decap`` gives these
figures.

============  ==============  ===============  =============  ===========  =====
level         region          decap cells      decap (est.)   switched     ratio
============  ==============  ===============  =============  ===========  =====
arosa_ppe     north band      34,185           51.3 pF        5.28 pF      9.7
arosa_ppe     west channel    14,173           19.4 pF        8.47 pF      2.3
arosa_ppe     east channel    14,705           21.2 pF        5.95 pF      3.6
compact       north band      19,584           22.3 pF        5.18 pF      4.3
compact       west channel    10,638           11.8 pF        8.20 pF      1.4
compact       east channel    10,681           11.6 pF        6.02 pF      1.9
============  ==============  ===============  =============  ===========  =====

The west channels, where the lanes and crossbar of the first FFT half
switch most, are the least decoupled on both levels. The block holds
13,956 um2 of decap in all, the derivative 6,906 um2.
