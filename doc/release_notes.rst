Arosa-PPE release notes
=======================

Release 1.8
-----------

Release 1.8 is commit b5d3855. The release run signoff-40 (``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of b5d3855, 9,831 s, make
status 0) rebuilt both levels to GDS and gave SIGNOFF PASS under the
release bars to both (29 checks passed, five not applicable, nothing open,
record 19 of 19 each); every own check, hand-off view, model check, row
timing and ``check_faults`` passed on both. The release record is
``runs/signoff_40_release.rst``; the causes, tests and runs are in the run
record ``runs/ports_02_two_resets.rst``. It carries release 1.7's RTL and
mends the clock tree rule behind release 1.7's one miss. The block's
layout is byte for byte release 1.7's; the derivative is laid out anew
from the clock tree on. The outlines, pins, pin order, power grid, clock
plan, spares and decap rules are those of release 1.5.

What changed
~~~~~~~~~~~~

* Clock tree: an SRAM clock tap that would stay later than the latest
  register takes a step up its branch that slows the tree net by less
  than that lead, since the late SRAM pin would itself be the latest sink.
  Before, any step that slowed its net by more than 3 ps was undone, and
  the derivative's bank 1 of the first half stayed one level up, 7.8 ps
  after the latest register, so its ``clk`` skew read 61.5 ps against
  60 (release 1.7). The tap report ends with the SRAM pins' spread.
* Release 1.7's changes (below) are part of this release; release 1.7 was
  not signed off at the derivative.

Results
~~~~~~~

===============================  =============================  ==========================
figure (signoff-40)              arosa_ppe                      arosa_ppe_compact
===============================  =============================  ==========================
sign-off under the release bars  SIGNOFF PASS, nothing open     SIGNOFF PASS, nothing open
own checks                       all pass                       all pass
setup at SS / TT / FF, func      +19.7 / +87.5 / +123.4 ps      +16.4 / +88.7 / +127.2 ps
setup at SS, shift               +580.5 ps                      +557.3 ps
hold at SS / TT / FF, func       +49.2 / +29.5 / +16.2 ps       +37.3 / +25.0 / +10.7 ps
hold at FF, shift                +16.2 ps                       +10.7 ps
hold buffers                     2,369                          2,966
power, whole run / streaming     110.71 / 128.41 mW             110.42 / 127.92 mW
IR drop VDD / VSS                0.95% / 1.13%                  0.98% / 1.06%
clk insertion / skew at SS       315.3 / 47.1 ps                315.6 / 54.8 ps
cfg_clk insertion / skew at SS   207.9 / 10.8 ps                201.9 / 16.0 ps
placed cells, cell area          87,525, 13,704.1 um2           87,605, 13,700.6 um2
synthesized cells                77,836                         77,836
wire length                      666,479 um                     666,902 um
worst spare reach                19.06 um                       18.82 um
decap cells, estimate            63,353, 91.25 pF               40,728, 44.91 pF
utilization with spares          57.20%                         67.49%
SLVT share                       0.97%                          0.81%
model check largest, SS/TT/FF    1.22 / 1.01 / 1.21 ps          1.31 / 1.69 / 2.02 ps
row: worst link setup, hold FF   +229.7 ps, +91.6 ps            +208.1 ps, +79.9 ps
skew tolerated clk / cfg_clk     91.6 / 108.9 ps                79.9 / 95.0 ps
===============================  =============================  ==========================

The clock figures are the clock check's on the hand-off SPEF; the plain
timer agreed within 1 ps on each level (``make check_clock_cross``). The
shift mode's hold at FF is the functional mode's worst path on both levels
(the sign-off reports them alike).

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Thin margins: the derivative's setup at SS is +16.4 ps against +15 and
  its hold at FF +10.7 ps against +10, both on ``pk_ready`` into the
  ``pk_data`` registers, the port path that the ECO stage pads for hold
  while it keeps 15 ps of setup; its whole-run power is 0.55 mW under the
  limit and the block's 0.29 mW; the row's ``pk_ready`` end group keeps
  +1.3 ps of hold at FF on the derivative.
* CI: ci-12, a clean clone of b5d3855 with an empty HOME, passed its 11
  steps in 2,089 s, 289 s over the 30 minutes that CI aims at. The flow
  and then the layout step of the slower level (505 and 1,573 s) set the
  wall time; since release 1.6 each flow also extracts the routed block and
  writes the hand-off constraints at three corners for the ECO stage
  (about 225 s). The layout step was not broken down further.
* The scan stitch's leftover ``scan_out`` buffers stay in both layouts; the
  finishing stage only renames a net that keeps a port's name.
* The held-beat bench runs on the RTL only; the crossing's white-box watch
  runs on the RTL, its netlist runs check the values at the port.
* The sign-off's mutant 4 (``staging_epoch`` bit 1 stuck at 0) survives the
  locked bench; ``make check_read_reset`` plants it and fails on it.
  Mutants 25 and 29 survive as before (proved equivalent under their
  assumptions, ``runs/closure_02_mutants.rst``).
* The clock check and the plain timer read a tapped SRAM's clock pin up to
  0.8 ps apart on the same parasitics; the cross-check allows 1.0 ps.
* The integration notes' table of the port budgets' reference registers
  still gives signoff-12's registers and arrivals; it was not restated.
* The metal-only rehearsal was not redone on this release's base; it runs
  at de6fe65.
* Carried over: the row is timed in ``func`` only and from the models, with
  no flat timing of eight routed netlists and no chip clock tree; the
  models' minimum period and pulse width arcs are not compared; the SRAM
  views are typical only; the decap capacitance is an estimate.

Release 1.7
-----------

Release 1.7 is commit b3ab777. The release run signoff-37 (``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of b3ab777, 9,701 s) gave
SIGNOFF PASS under the release bars to both levels (29 checks passed, five
not applicable, nothing open, record 19 of 19 each). The block passed every
own check, hand-off view, model check, row timing and ``check_faults``. The
derivative missed one target: its own clock check read 61.5 ps of ``clk``
skew at SS against 60 ps, so ``make check_clock`` failed, ``make
check_clock_cross`` did not run for it, and make ended with status 2.
Release 1.8 mends the tap rule behind it; release 1.7's derivative is not
signed off. The causes, tests and runs are in the run record
``runs/ports_02_two_resets.rst``.

What changed
~~~~~~~~~~~~

* Register crossing (``ppe_cfg_cdc``, ``ppe_cfg_chain``, ``ppe_regfile``).
  A part 3 table write requested before an ``rst_n`` pulse stores the parts
  written before it however many pulses come before it runs. The reset
  epoch is a four-bit Gray count, and the staging register keeps its parts
  with their epoch and the number of resets since. Before, two pulses close
  together brought the one-bit epoch back to the write's stamp, and the
  word was written with zeros below part 3.
* Own check: ``make check_read_reset`` sweeps two pulses in a row (reads,
  writes and staging parts at gaps of 1, 8 and 32 cycles; part 3 writes at
  14 gaps from 1 to 48 cycles), a train of 20 pulses and parts written
  before 1 to 48 pulses, with planted copies that must fail, among them
  the sign-off's mutant 4, which the locked bench does not kill.
* Flow: the DC clock gate cells (``ICGx2p67DC`` to ``ICGx8DC``) are on the
  don't-use list; the tree builder had sized most gates to them, and the
  block's whole-run power read 111.01 mW against 111.00 on the first
  layout.
* Both levels laid out anew; size, placement, routing, constraint and
  exception figures recorded again (wire length -3.0% on the block,
  excepted endpoints 432 to 456).

Results
~~~~~~~

===============================  =============================  ==========================
figure (signoff-37)              arosa_ppe                      arosa_ppe_compact
===============================  =============================  ==========================
sign-off under the release bars  SIGNOFF PASS, nothing open     SIGNOFF PASS, nothing open
own checks                       all pass                       ``check_clock`` fails
setup at SS / TT / FF, func      +19.7 / +87.5 / +123.4 ps      +21.5 / +92.5 / +128.6 ps
hold at SS / TT / FF, func       +49.2 / +29.5 / +16.2 ps       +37.5 / +25.7 / +12.1 ps
hold buffers                     2,369                          2,984
power, whole run / streaming     110.71 / 128.41 mW             110.40 / 127.86 mW
clk insertion / skew at SS       315.3 / 47.1 ps                323.2 / 61.5 ps (miss)
cfg_clk insertion / skew at SS   207.9 / 10.8 ps                203.2 / 15.6 ps
===============================  =============================  ==========================

Release 1.8 keeps the block's layout of release 1.7 byte for byte, and
gives its full figures.

Release 1.6
-----------

Release 1.6 is commit 14c6d4b. The release run signoff-26 (``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of cf7ed35) signed off
``arosa_ppe_compact``, whose layout is byte for byte the same at 14c6d4b,
and failed the block's structure check on a net name (below); signoff-27
(``make signoff LEVEL=arosa_ppe SIGNOFF_FLAGS=--release`` in the same clone
at 14c6d4b) judged the block again. Both levels are signed off: SIGNOFF
PASS for each, and every own check, hand-off view, model check, row timing
and ``check_faults`` pass. The release record is
``runs/signoff_26_release.rst``. The release mends three defects at the
block's ports and one own check that read the wrong parasitics, and lays
out both levels, ``arosa_ppe`` and ``arosa_ppe_compact``, anew with the
mended RTL. The outlines, pins, pin order, power grid, clock plan, spare
grid and decap rules are those of release 1.5. The causes, tests and runs
are in the run record ``runs/ports_01_stream_crossing_clock.rst``.

What changed
~~~~~~~~~~~~

* Stream port (``ppe_stream_port``). While the banks are busy, the input
  takes the next own beat and at most one beat after it, and a forwarded
  beat among them leaves at once, ahead of the waiting own beat. Before, a
  forwarded beat taken right behind that own beat waited until the banks
  were free: 14,482 cycles at two lanes and 8,338 at four, where the
  specification allows 3.
* Register crossing (``ppe_cfg_cdc``, ``ppe_cfg_chain``, ``ppe_regfile``).
  With ``rst_n`` alone, a write whose ``cfg_in_ack`` rises after E3 now
  holds, and a part 3 table write requested before E3 stores the parts
  written before it; the staging register is cleared for accesses
  requested after the reset. Before, such writes could be acknowledged and
  lost, and a part 3 write run again after release stored zeros below
  part 3 in the SRAM.
* Clock check. ``make check_clock`` reads the hand-off SPEF, the extraction
  with the cut resistances that the sign-off's parasitics equal, instead of
  the flow's own extraction, which counts every via as a short; ``make
  check_clock_cross`` compares it with the plain timer on the hand-off
  views, and ``make check_clock_cross_fault`` must fail on the flow's own
  extraction. The port reference reading uses the same SPEF.
* Own checks: ``make check_held_beat`` (new, in ``make checks``) and the
  write, staging and part 3 sweeps of ``make check_read_reset``, each with
  planted copies that must fail.
* ECO stage: a port hold pad stays while its pin keeps the specification's
  15 ps of setup (``ECO_PORT_PAD_SETUP_FLOOR``); the block's ``pk_ready``
  to ``pk_data[6]`` path needed it for its hold at FF.
* Finishing stage: a net that bears a port's name without the port takes
  a name of its own. The scan stitch leaves the buffer that synthesis put
  on each ``scan_out`` port driving a net of the port's name, and on the
  block repair gave that net a load, so the sign-off's structure check saw
  two drivers on ``scan_out[10]`` (signoff-26).
* The metal-only rehearsal on the release 1.5 base left the build; it runs
  at de6fe65.
* Documents: the specification, interface, integration notes and design
  review state the mended rules, and correct figures and rules that were
  wrong or missing. Releases 1.0 to 1.5 gave 16,757 cycles a sub-band at
  two lanes and about 10,613 at four, a row stall of about 373 cycles a
  round and 0.84 ms a scan: 16,757 cycles is the locked bench's workload
  figure, which counts from acceptance at the west input; the block takes
  16,528 cycles at two lanes and 10,384 at four with own sub-bands back to
  back, so the row stalls 144 cycles a round and a scan's own sub-bands
  clear in about 0.83 ms.

Results
~~~~~~~

===============================  =============================  ==========================
figure                           arosa_ppe                      arosa_ppe_compact
===============================  =============================  ==========================
sign-off under the release bars  SIGNOFF PASS, nothing open     SIGNOFF PASS, nothing open
                                 (signoff-27)                   (signoff-26)
setup at SS / TT / FF, func      +15.9 / +91.6 / +129.3 ps      +16.8 / +85.2 / +124.1 ps
setup at SS, shift               +575.7 ps                      +464.6 ps
hold at SS / TT / FF, func       +38.1 / +26.8 / +12.2 ps       +43.4 / +28.6 / +16.2 ps
hold at FF, shift                +10.9 ps                       +16.2 ps
hold buffers                     2,409                          2,229
power, whole run / streaming     110.76 / 128.49 mW             110.55 / 128.19 mW
IR drop VDD / VSS                0.95% / 1.08%                  0.99% / 1.18%
clk insertion / skew at SS       302.9 / 43.3 ps                320.6 / 56.1 ps
cfg_clk insertion / skew at SS   197.3 / 16.2 ps                197.6 / 11.9 ps
placed cells, cell area          86,890, 13,719.7 um2           86,471, 13,713.6 um2
synthesized cells                76,654                         76,654
wire length                      687,201 um                     684,867 um
worst spare reach                19.06 um                       18.82 um
decap cells, estimate            65,566, 90.61 pF               42,826, 44.20 pF
utilization with spares          57.00%                         67.25%
SLVT share                       0.62%                          0.65%
model check largest, SS/TT/FF    0.97 / 0.82 / 1.10 ps          1.13 / 0.89 / 0.94 ps
row: worst link setup, hold FF   +229.8 ps, +95.7 ps            +248.3 ps, +82.9 ps
skew tolerated clk / cfg_clk     95.7 / 103.4 ps                82.9 / 96.6 ps
===============================  =============================  ==========================

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* CI: ci-11, a clean clone of 14c6d4b with an empty HOME, passed its 11
  steps in 2,283 s, 483 s over the 30 minutes: every step took about
  twice as long as in ci-10 of release 1.5 (flows 643 and 618 s against 347
  and 321 s, layout checks 1,626 and 1,601 s against 921 and 897 s), which
  was not worked.
* Thin margins: setup at SS is +15.9 ps on the block (``pk_ready`` to
  ``pk_data[6]``, which carries a port hold pad) and +16.8 ps on the
  derivative, against +15; the block's shift hold at FF is +10.9 ps
  (``scan_in[3]`` to a spare flop first in its chain) against +10, and
  nothing pads scan input paths; whole-run power is 110.76 mW on the block
  against 111.00 and 110.55 mW on the derivative against 110.97, and the
  derivative's streaming power 128.19 mW against 128.51.
* The scan stitch's leftover ``scan_out`` buffers stay in both layouts; on
  the block one drives a flop's tied-low ``D``. The finishing stage only
  renames such a net; removing the buffers in the stitch would move the
  layout, and was left for a later layout.
* The held-beat bench runs on the RTL only: one pass on the release 1.5
  netlist took 569 s and ended without a closing record, which was not
  worked further. The crossing's white-box watch runs on the RTL; its
  netlist run checks the values at the port.
* A part 3 write requested after E3 but before the next rising ``cfg_clk``
  edge takes either the parts written before the reset or zeros (stated
  in the specification).
* The clock check and the plain timer read a tapped SRAM's clock pin
  0.8 ps apart on the same parasitics; the cross-check allows 1.0 ps.
* The integration notes' table of the port budgets' reference registers
  still gives signoff-12's registers and arrivals; it was not restated.
* The metal-only rehearsal was not redone on this release's base.
* Carried over: the row is timed in ``func`` only and from the models, with
  no flat timing of eight routed netlists and no chip clock tree; the
  models' minimum period and pulse width arcs are not compared; the SRAM
  views are typical only; mutants 25 and 29 survive (proved equivalent
  under their assumptions, ``runs/closure_02_mutants.rst``); the decap
  capacitance is an estimate; the derivative's routing hot spot was not
  read again.

Release 1.5
-----------

Release 1.5 is commit 4f3f2f0, on which the release run signoff-23
(``make signoff SIGNOFF_FLAGS=--release`` from a clean clone) signed off
both levels: SIGNOFF PASS for each, and every own check, hand-off view,
model check, row timing and ``check_faults`` pass. An earlier candidate,
c7b3d67 (the code of 35a201f, judged by signoff-20 and signoff-22), failed
the block's model check on one arc; 4f3f2f0 adds the model fix below and
the metal-only ECO stage with its rehearsal. It puts spare cells and decap into the base
layers of both levels, ``arosa_ppe`` and ``arosa_ppe_compact``, so that a
fix found after the base masks are made can be a metal-only change, and
adds the stage that makes such a change. The RTL, testbench, constraints,
outlines, pins, pin order, power grid and clock plan are those of release
1.4. Both layouts changed, so neither is byte for byte release 1.4; the
proofs of the final netlists against the unchanged RTL show that the
function stayed.

What changed
~~~~~~~~~~~~

* Spare cells (``flow/spares.tcl``). Clusters of two ``SDFHx1``, two
  ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one
  ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1`` and a ``TIELOx1`` (6.86 um of
  one row, 1.85 um2) stand on a grid laid from each region's own row edges,
  made after the scan swap and before the first global placement and fixed
  there. Gate inputs and flop data are tied low through the cluster's tie
  cell, gate outputs are on no net, and the spare flops are on ``clk`` with
  SE on ``scan_en`` and in the scan chains. The tie nets and spare gates are
  marked do-not-touch, since repair otherwise gave each tied pin a tie cell
  of its own. Reasons, grid and figures are in the run record Spare cells
  and decap in the base layers (``runs/spares_01_plan.rst``).
* Decap. The finishing stage fills every row gap that ``DECAPx1`` fits with
  DECAP cells of the neighbours' threshold voltage, widest first
  (``DECAPx2b`` in place of ``DECAPx2``), and fillers close the rest. The
  netlist writer leaves decap out as it does fill.
* Hold buffers taken back. The ECO stage on the routed block removes a hold
  buffer when every hold path through it keeps 17 ps at FF and SS without
  it (18 and 48 ps from input ports), on the sign-off's parasitics. The
  spares had taken the derivative's hold buffers to 3,722; the ECO leaves
  2,660 on the derivative and 2,401 on the block.
* Own checks: spare reach (``make check_spare_reach``, with a fault test
  that removes one channel cluster), decap in every gap (``make
  check_decap``, with stripped, one-decap and garbled copies), decap
  figures by region against the switched capacitance, and the decap gate
  area table against the kit's GDS. The floorplan and utilization checks
  count the spares (DR-21). The hand-off adds ``LEVEL.spares`` (instance,
  cell, place, cluster, region) and ``LEVEL.decap`` (decap by region).
* The equivalence job drops unused spare cells from its copy of the last
  netlist and ties the scan nets that spare flops drove low; the equivalence tool
  otherwise ends with no answer on registers without a partner.
* Metal-only ECO stage (``flow/metal_eco.tcl``, ``make rehearsal``) and its
  rehearsal on ``arosa_ppe``, judged by ``signoff/arosa_ppe_rehearsal.toml``.
  The released layout is the base, not the rehearsal.
* CI runs the spare reach and decap checks with the floorplan check of each
  level.
* Hand-off models (``flow/handoff_liberty.tcl``): each scan input's timing
  groups come from a model written with ``scan_en`` held at 1, the only
  mode in which a scan input is timed. Four chains of the block and one of
  the derivative start at a spare flop, whose ``D`` is tied low; with the
  enable free the timer kept the library's unconditional ``SI`` check
  there (27.94 ps of setup at SS at the head of chain 7) where the shift
  mode uses the check for ``!D * SE`` (17.03 ps), and the block's model
  check failed by 0.79 ps on ``scan_in[7]`` (run record
  ``runs/handoff_03_spare_scan_arcs.rst``).
* A fault test of the ECO stage, ``make check_eco_bad``, and the scan
  shift simulation of the rehearsal, ``make check_scan_rehearsal`` (after
  the release commit; outside CI and ``make signoff``).

Results
~~~~~~~

===============================  =============================  ==========================
figure                           arosa_ppe                      arosa_ppe_compact
===============================  =============================  ==========================
sign-off under the release bars  SIGNOFF PASS, nothing open     SIGNOFF PASS, nothing open
                                 (signoff-23)                   (signoff-23)
own checks and ``check_faults``  all pass (signoff-23)          all pass (signoff-23)
setup at SS / TT / FF, func      +20.5 / +90.9 / +127.5 ps      +20.8 / +89.0 / +124.1 ps
setup at SS, shift               +568.4 ps                      +594.9 ps
hold at SS / TT / FF, func       +41.4 / +27.2 / +13.0 ps       +43.0 / +26.0 / +14.8 ps
hold at FF, shift                +10.4 ps                       +14.8 ps
hold buffers                     2,401                          2,660
power, whole run / streaming     110.84 / 128.74 mW             110.64 / 127.96 mW
IR drop VDD / VSS                1.05% / 1.09%                  0.98% / 1.05%
clk insertion / skew at SS       320.2 / 55.5 ps                306.9 / 47.3 ps
cfg_clk insertion / skew at SS   208.1 / 10.7 ps                212.5 / 15.9 ps
placed cells, cell area          85,150, 13,623.6 um2           85,477, 13,597.5 um2
wire length                      671,751 um                     658,051 um
spares: clusters, cells, area    95, 1,330, 175.9 um2           77, 1,078, 142.6 um2
worst spare reach                19.06 um                       18.82 um
decap cells, area                63,063, 13,956.1 um2           40,903, 6,905.9 um2
utilization with spares          56.80%                         67.01%
SLVT share                       0.58%                          0.64%
model check, largest arc         1.40 / 0.78 / 1.21 ps          0.66 / 0.55 / 0.62 ps
row: worst link setup, hold FF   +191.0 ps, +95.9 ps            +230.3 ps, +77.5 ps
skew tolerated clk / cfg_clk     95.9 / 105.7 ps                77.5 / 104.0 ps
===============================  =============================  ==========================

The spares cost both levels' placement some of its start (worst setup at
the first placement -39.3 and -24.9 ps, against -23.9 and -5.0 ps in
release 1.4), which repair and routing recovered. The block's clock
reaches 190 more registers and its insertion rose from 304.3 to 320.2 ps
and its skew from 48.3 to 55.5 ps; the derivative's fell to 306.9 and
47.3 ps.

The first release run, signoff-17 (``make signoff --release`` from a clean
clone of fb1ab5a), failed the derivative on ``record`` alone: the hold
buffers taken back shortened its wire by 2.5%, past the record's 2%. Its
own checks passed but for the equivalence, which then met the spare flops
without a partner (mended in the equivalence job, 679bfa3), and the run was
stopped before the block's sign-off. signoff-18 and signoff-19 (``--record
--only`` over the checks whose figures change) wrote both levels' rows, and
signoff-20 ran the release on the commit that holds them, 35a201f. The
block's sign-off in it stopped with an error in the routing check, whose
router was killed for memory while a CI run went beside it; signoff-22 ran
the block's sign-off and own checks again in the same clone: SIGNOFF PASS,
but its own model check failed on ``scan_in[7]`` (10.79 ps against 10 ps
at SS). With the model fix, signoff-23 rebuilt both layouts from a clean
clone of 4f3f2f0 byte for byte (DEF, netlist, database and GDS) and
signed off both levels in 6,102 s (``runs/signoff_23_release.rst``). The
figures above are signoff-23's, equal to those of signoff-20 and
signoff-22 but for the model check.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* CI was timed on clean clones of a49274d (``ci-9``: 11 passed in
  1,298 s) and of 48076d6, the release with its documents (``ci-10``: 11
  passed in 1,276 s), both within 30 minutes. Its two flows place spares
  and decap and run the reach and decap checks beside the floorplan check.
  The rehearsal's own checks are not in CI.
* The block's shift hold at FF is +10.4 ps against the +10 ps target, on
  ``scan_in[12]`` to its chain's first flop, a spare at the south edge;
  the flow does not time scan ports (they are false paths in its own
  constraints), so nothing pads that path.
* The block's whole-run power is 110.84 mW, 0.16 mW under the limit of
  111.00 mW; its clk skew is 55.5 ps against 60 ps.
* The models carry the scan inputs' arcs of the shift mode. Timed with
  ``scan_en`` free, the block itself has up to 10.9 ps less setup margin
  on the four chains that start at a spare flop than the model shows. The
  block's largest model check difference is now ``scan_en``'s hold in the
  enable mode, 1.40 ps at SS; its cause was not worked.
* Decap capacitance is an estimate from drawn gate area; decap leakage is
  in no power figure, and decap inside the SRAM abstracts is not counted.
  The decap check does not prove that each gap holds the largest cell that
  fits, only that no plain filler run is as wide as ``DECAPx1``.
* The plan expected about 71 and 54 spare clusters from a square 20 um
  grid; the diagonal grid with a micron in hand takes 95 and 77 (175.9 and
  142.6 um2).
* The rehearsal: the sign-off's DRC windows do not cover the edited area
  (a clip was checked by hand). It is not part of CI or ``make signoff``.
  After the release run, ``make check_scan_rehearsal`` shifted the mended
  chain (1,019 flops, inverting; SCAN PASS), and ``make check_eco_bad``
  shows the ECO stage stopping on bad edit lists; its stops on a moved
  base cell and unclean routes were seen by hand only.
* As before: the row is timed from the models in func only, with no flat
  timing of eight netlists and no chip clock tree; the models' minimum
  period and pulse width arcs are not compared; SRAM views are typical
  only; mutants 25 and 29 survive.

Release 1.4
-----------

Release 1.4 is commit 1fbc2cc (the code of 69d7745 and the derivative's
recorded figures). It adds the compact derivative
``arosa_ppe_compact``, the same block on a die of 142.02 x 284.04 um
(84.9% of the block's), so that the chip's row of eight is 1,136.2 um long
instead of 1,233.4 um, and keeps the block ``arosa_ppe`` of releases 1.2
and 1.3 byte for byte. Both are built from one checkout; ``make signoff``
takes both levels in turn.

What changed
~~~~~~~~~~~~

* Levels. ``LEVEL`` names a layout of the top module apart from the
  module's own name: the outline, starting utilization, pin order file and
  placement settings come from ``flow/levels/LEVEL.mk``, the build and check
  folders, sign-off configuration and feed points from the name. The
  hand-off views take the level's name, and the derivative's cell is
  renamed in each of them (GDS top cell, LEF macro, Liberty cell and
  library, netlist module, SPEF design, constraints' current design). The
  settings both levels' sign-off configurations share moved to
  ``signoff/arosa_ppe_common.toml``. The utilization and floorplan checks
  read the level's start (DR-13), and the fault copies of the floorplan and
  pin checks are made from the level's own DEF and abstract (DR-14).
* The derivative's outline, pins, grid and sign-off configuration, with the
  choice recorded in ``runs/compact_01_outline.rst``: the largest 2:1
  outline on the row grid within the goal, the block's pin rows at
  positions derived from the new edges, the block's grid with the landing
  points recomputed (91 a rail).
* Placement guides (``PLACE_GUIDES``, the derivative only): after the first
  placement each FFT half's registers that stand outside the channel beside
  their banks move to their mirror image in it, and the placement runs
  again from there. Placement slack went from -138.0 to -5.0 ps; without
  them the east lane's multiplier and adder stood in different channels.
  The lane gate's clock net keeps weight 1 in the derivative
  (``GATE_NET_UNWEIGHTED``).
* ECO: a port hold pad whose own delay leaves its pin under the ECO's setup
  margin is taken back (26e8235). On the derivative a pad on
  ``pk_ready``'s path had left 0.6 ps of setup.
* Clock tree: a root buffer more than 8 um from its clock port moves to the
  port (8247ae0). The derivative's ``clk`` root stood 14.7 um in, and the
  models' clock tree arcs read 0.30 ps over the block's latencies.
* The scan chain fault test follows an output port's assign statement
  (7f77797).
* CI builds both levels side by side and runs the function checks once;
  ``make signoff`` takes the derivative first, then the block; ``make
  region_density`` reads cell density by region.

Results
~~~~~~~

=====================================  =============================  ==============================
figure                                 arosa_ppe_compact              arosa_ppe
=====================================  =============================  ==============================
sign-off under the release bars        SIGNOFF PASS, nothing open     SIGNOFF PASS (signoff-16)
                                       (signoff-15)
own checks and ``check_faults``        all pass (signoff-13)          all pass (signoff-13 clone)
die                                    142.02 x 284.04 um, 40,339.4   154.17 x 308.34 um, 47,536.8
                                       um2                            um2
setup at SS, func                      +20.3 ps                       +20.9 ps
hold at SS / FF                        +44.4 / +15.0 ps               +46.4 / +16.1 ps
hold buffers                           3,486                          3,187
placed cells, cell area                85,760, 13,516.2 um2           84,678, 13,482.9 um2
clock insertion / skew (clk, SS)       311.6 / 56.6 ps                304.3 / 48.3 ps
IR drop VDD / VSS                      0.98% / 1.05%                  0.95% / 1.09%
power, whole run / streaming window    110.42 / 127.87 mW             110.45 / 128.53 mW
model check, largest arc SS / TT / FF  0.76 / 0.70 / 1.44 ps          0.66 / 0.58 / 0.43 ps
row: worst link hold at FF             +80.3 ps (stream forward)      +80.8 ps (stream forward)
neighbour skew the row tolerates       80.3 ps clk, 106.3 ps cfg_clk  80.8 ps clk, 108.0 ps cfg_clk
=====================================  =============================  ==============================

The block's figures are those of signoff-12; its layout is unchanged.

CI (``ci-7``, a clean clone of 7f77797 with an empty HOME) passed its 11
steps in 2,142 s, 342 s over the 30-minute aim. The longest chain is the
derivative's flow (678 s) and then its layout checks (1,463 s): with two
levels each level's layout checks get 5 jobs beside the other's and beside
the function checks (1,523 s), where ``ci-6`` gave the one level's 8 jobs
and took 1,159 s. A power run of the derivative with 2 jobs ran beside the
last 20 minutes of it.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``arosa_ppe`` was not signed off by one ``make signoff`` run: signoff-13
  rebuilt it from a clean checkout to the DEF, netlist and GDS of
  signoff-12, its sign-off there was stopped by hand to give the
  derivative's record and release runs their turn, its own checks then
  passed in that clone, and signoff-16 signed it off in the same clone
  with the release bars.
* The derivative's tightest routing spot, where the crossbar halves and the
  spectral stage cross the middle on M6, reads 104% of what detailed
  routing can fill (the block: 102%). Detailed routing ends with no
  violation, but the hot spot was not relieved below the block's level.
* Three of the derivative's figures are within a few units of their
  limits: hold buffers 3,486 (3,500), whole-run power 110.42 mW (110.45)
  and clk skew 56.6 ps (60).
* In the plain timer the derivative's ``scan_in[0]`` shift setup reads up
  to 34.6 ps from the block's own timer at SS (not judged; the model check,
  on the layout tool's timer, reads it within 0.76 ps). The block's largest
  such figure is ``pk_ready``'s 26.2 ps, from the input load.
* As for the block: the row is timed from the models in func only, with no
  wire, no flat timing of eight netlists, no chip clock tree; the models'
  minimum period and pulse width arcs are not compared; SRAM views typical
  only; mutants 25 and 29 survive.

Release 1.3
-----------

Release 1.3 is the block as the sign-off run signoff-12 passed it: commit
869d36a, built from a clean checkout by ``make signoff`` with the release
bars. It keeps release 1.2's RTL and routed block: the final DEF and
netlist of signoff-12 are byte for byte those of signoff-10, and its GDS
equals signoff-10's record for record but for the dates in its headers. It
mends the
hand-off, which release 1.2 left incomplete: the Liberty models now pass
the model check at SS, TT and FF, read and time in the plain timer at
every corner and mode, and a row of eight instances timed from them meets
setup and hold on every link.

What changed
~~~~~~~~~~~~

* The models' arcs of ports bounded without clock latency (the resets,
  and ``scan_en`` toward ``cfg_clk``) come from a second model for each
  such port, with only that port's bounded registers at zero latency, and
  only the port's arcs toward the bounded clocks are taken from it
  (924dc17). Release 1.2 took the whole ``scan_en`` pin from one second
  model in which ``cfg_rst_n``'s and ``rst_n``'s ``clk`` synchronizers sat
  at zero latency too, so ``scan_en``'s setup to ``clk`` was judged at one
  of them without its latency, 52.7 to 88.4 ps stricter than the block
  (run record Hand-off models of release 1.2).
* The model check holds the clock tree arcs within 0.2 ps of the block's
  register latencies, and the port arcs within 10 ps as before (e23f5f7).
  Its bad inputs are a port arc moved by 20 ps and a clock tree arc moved by
  0.5 ps.
* The model check script reads each search's path ends before the next
  search. The plain timer frees them at the next search, and reading them
  afterwards was what stopped it on the SS model in releases 1.1 and 1.2;
  neither the models nor the timer were at fault (ccb709a).
* ``make handoff`` times each corner's model in the plain timer in
  ``func``, ``shift`` and ``shift`` with the scan enable free, and fails on
  a crash, an unread model or an untimed port (``model_timing``, with
  ``model_timing_fault`` as its bad input).
* ``make row_timing`` times the chip's row of eight abutted instances from
  the delivered models in the plain timer, SS for setup and hold and FF for
  hold, and fails on any negative slack; ``row_timing_fault`` slows one
  stream output's clock-to-out beyond the link's slack (03f0772). ``make
  signoff`` runs both.
* The GDS is written without the dates in its library and cell headers, so
  that the same layout gives the same bytes; ``scripts/gds_compare.py``
  compares two GDS files with those dates left out (869d36a). The first
  release run of this job (signoff-11, on e23f5f7) rebuilt signoff-10's
  DEF and netlist byte for byte and its GDS apart from 1,254 bytes of
  dates.
* ``check_models_fault`` waits for the file that its clock tree case
  reads; in signoff-11 it ran too early under ``make -j 3`` and stopped
  (11355ef).

The RTL, constraints of the block, layout scripts, outline, pins, pin order
and LEF pins are unchanged.

Results
~~~~~~~

=====================================  ==================================================
figure                                 release 1.3 (signoff-12)
=====================================  ==================================================
sign-off                               SIGNOFF PASS under the release bars, nothing open
own checks                             all pass, the model check included
model check                            5,400 arcs, largest difference 0.66 ps; clock
                                       tree arcs within 0.19 ps; ``scan_en`` setup
                                       within 0.12 ps (release 1.2: +88.44 ps)
models in the plain timer              451 of 451 ports timed at SS, TT and FF, no stop
row of eight instances                 28 links; worst setup +262.1 ps at SS, worst hold
                                       +80.8 ps at FF
neighbour skew the row tolerates       80.8 ps ``clk``, 108.0 ps ``cfg_clk``, either way
layout                                 DEF and netlist of signoff-10, byte for byte; GDS
                                       record for record, without header dates
=====================================  ==================================================

The timing, power, area, hold buffer, clock, IR, mutant and coverage
figures are those of release 1.2, from the same layout and the same bench.

What was not run
~~~~~~~~~~~~~~~~

* No record run (``--record``): the layout is that of signoff-9 and
  signoff-10, so ``runs/signoff.csv`` stays as signoff-9 wrote it, and
  signoff-12 compares with it.
* The row is timed in the functional mode only, from the models, with no
  wire between neighbours; no flat timing of eight routed netlists and no
  chip clock tree.
* The models' minimum period and pulse width arcs are still not compared
  with the block.
* The 12 fF load that the block's constraints put on ``pk_ready`` (an input)
  is left as it is; the specification gives that load for the peak outputs.
* The SRAM views are typical only, as before.

Release 1.2
-----------

Release 1.2 is the block as the sign-off run signoff-10 passed it: commit
1a455ed, built from a clean checkout by ``make signoff`` with the release
bars, after signoff-9 had recorded its figures (``--record``). It gates
the registers that took a clock edge every cycle on free leaves, and
closes the block again on the frozen outline with the same pins, pin order
and limits. Power is at TT on the sign-off workload; every SRAM figure is an
estimate, since the SRAM views are typical only and charge every clock edge.

What changed
~~~~~~~~~~~~

* Synthesis infers 344 clock gates (``ICGx4``, 8 to 32 register bits each,
  7,733 bits in all) from the registers' load enables, and chooses them by
  the port activity of the locked testbench's workload over its streaming
  window, which ``make`` dumps in the simulator. The scan swap stage moves
  every gate's test enable to ``scan_en``. The peak port's pin registers,
  whose enable comes from ``pk_ready``, keep their multiplexers, as do three
  register groups that feed their own enable.
* Placement gathers each gate's registers into one cluster, and the tree
  stage clocks the clusters that launch into short hold later, and lands
  SRAM taps that a whole tree level would take past the skew limit with
  delay buffers.
* The ECO on the routed block resolves the constraints with the sign-off's
  reference register over all three corners, gives input paths SLVT buffers
  where that helps setup, picks the leaf buffer cells of the ``pk_ready``
  class and pads short port hold at its cause.
* ``make signoff`` also runs the power check over the streaming window and
  breaks both power runs down by group and unit (``make power_groups``);
  ``make port_reference`` reads the port budgets' reference registers.
* New own checks, each seen to fail on a bad input: the clock gate rules on
  the routed netlist (test enable from ``scan_en``, no enable from a
  register behind the same gate, at most two gates deep), the DR-10
  assertion that the crossing's read word holds while its acknowledge is
  high, and register reads through an ``rst_n`` pulse in each clk cycle of
  the crossing on the RTL and the routed netlist.

RTL changes after the freeze, each with its reason:

=====================================  ==================================================
change                                 reason
=====================================  ==================================================
the crossbar's read data registers     1,024 bits that loaded every cycle, 1.79 mW over
load only in the cycle after their     the whole workload and 2.49 mW streaming in
bank's read (flag ``read_pending``)    release 1.1, of unknown SRAM data in the other
                                       cycles
bank write data loads only on a write  1,024 bits, 1.72 and 2.21 mW, ignored by the SRAM
to its bank                            unless written
bank address loads only on an access   128 bits, 0.20 and 0.23 mW, ignored by the SRAM
of its bank                            unless enabled
the bins at the channel tops load      140 bits, 0.25 and 0.35 mW, taken by the back end
only with ``next_bin_valid``           only with ``bin_valid``
the 21 busy flags and states that      the clock gate check found three unit gates whose
open the interpolator, spectral and    enable came from registers behind themselves
apodizer gates run on the free clock
assertion ``response_held`` in the     design review DR-10
crossing
=====================================  ==================================================

Power, release 1.1 (signoff-8 layout) against release 1.2 (signoff-9), each
over the same window:

==================================  ===================  ===================
group (mW)                          whole run            streaming window
==================================  ===================  ===================
clock network                       6.17 -> 4.65         7.64 -> 6.32
registers                           10.52 -> 4.54        17.08 -> 11.10
clock and registers                 16.69 -> 9.19 (55%)  24.71 -> 17.41 (70%)
logic                               3.01 -> 2.78         13.24 -> 12.26
SRAMs (estimate)                    98.47 -> 98.48       98.83 -> 98.85
total (estimate)                    118.17 -> 110.45     136.78 -> 128.53
==================================  ===================  ===================

==================================  ===============  ===============
figure                              release 1.1      release 1.2
==================================  ===============  ===============
setup at SS, ``func`` (ps)          +18.8            +20.9
hold at FF / SS (ps)                +15.4 / +47.1    +16.1 / +46.4
hold buffers                        3,262            3,187
cell area (um2)                     14,171.6         13,482.9
placed cells                        94,026           84,678
clock insertion, skew at SS (ps)    294.2, 50.8      304.3, 48.3
==================================  ===============  ===============

Views
~~~~~

The views are those of release 1.1, rebuilt from the routed block of
release 1.2. The LEF abstract's pins, the pin order file and the scan order
file's chain structure (sixteen chains, 15,380 scan flops) are checked as
before and pass. The three Liberty models pass the model check on every
arc but the setup arcs of ``scan_en`` to ``clk``, which read 52.7 to
88.4 ps over the block's own timing at SS, TT and FF against the 10 ps limit
(below).

Known limits
~~~~~~~~~~~~

The limits of release 1.1 still hold, with these changes:

* The model check fails on ``scan_en``: the worst ``scan_en`` endpoint of
  the block is now the test enable of a clock gate behind the spectral
  unit gate, checked at that gate's own clock pin, and the models' setup
  arcs for ``scan_en`` to ``clk`` read larger than the block's, so a top
  that times ``scan_en`` against them asks it to arrive 53 to 88 ps
  earlier than the block needs. ``scan_en`` has about 5.4 ns of setup slack
  in shift. The model writer notes that it leaves out the margins of
  ``set_clock_gating_check``; the cause of the rest was not found. Two
  tries on the routed block of signoff-9 did not mend it: explicit clock
  latencies on the clock pins of the gates that sit behind a unit gate, in
  the model writer's session, left the arcs unchanged, and OpenROAD's own
  model writer gave ``scan_en`` arcs 97 to 104 ps under the block's and put
  other ports about 20 ps off.
* The synthesized cells take 56.42% of the core against the 58% that fixed
  the outline at RTL freeze (58.06% then), because this release's gates and
  RTL enables took the cell area down on the same outline. The utilization
  check holds the netlist to at most 59% since commit c19763d; before, it
  held a window of 58% +-1 and failed in signoff-9.
* 1,531 register bits stay on free leaves, among them the crossbar's lane
  input and output registers (892), the sequencer (269) and the peak port's
  pin registers (66).
* The ``pk_ready`` class keeps +22.1 ps of setup at SS because the ECO
  picks its four leaf buffer cells (three LVT, one SLVT).

What was not run
~~~~~~~~~~~~~~~~

No gate-level power with delays (glitches are not counted by the sign-off's
power check). The register reads through a reset run on the routed netlist
without delays. The SRAM power still charges every clock edge whether or
not the macro is enabled, so the SRAM figures do not follow the activity.

Release 1.1
-----------

Release 1.1 is the block as the sign-off run signoff-8 passed it: commit
c7062eb, built from a clean checkout by ``make signoff`` with the
release bars (``SIGNOFF_FLAGS=--release``), after signoff-7 had recorded
its figures (``SIGNOFF_FLAGS=--record``). It removes most of release 1.0's
hold buffers at their causes. The RTL is still at its freeze (commit
4cdb41f, two lanes), and the outline, the pins, the pin order and every
limit are those of release 1.0, and the 453 pin sections of the LEF
abstract are the same text as release 1.0's.

What changed
~~~~~~~~~~~~

Only the layout flow after placement and the hand-off changed (run record
Hold and scan recovery on the released outline).

* Each SRAM is clocked from a tap two or three levels up its own branch of
  the register tree, about 50 ps ahead of its leaf at SS, so that the
  SRAMs' 50 ps hold time no longer needs a buffer in front of every input.
  The clock skew limit, in which the SRAM clock pins count, bounds how far
  ahead.
* The scan chains are stitched again once the clock tree stands, in the
  order of the clock leaves, with the same ports, clocks and lengths.
* A setup ECO on the routed block times the block as the sign-off does and
  trades a hold buffer on the ``pk_ready`` paths for a faster cell.
* ``make handoff`` also writes the scan order file
  (``arosa_ppe.scan_chains``), checked to hold every scan flop on exactly
  one chain and seen to fail on seven faulted netlists.

The figures are the sign-off's (signoff-5 and signoff-8), and the hold
buffers are counted by ``make timing_classes`` on the layouts of signoff-5
and signoff-7, which signoff-8 rebuilt.

==================================  ===============  ===============
figure                              release 1.0      release 1.1
==================================  ===============  ===============
hold buffers                        7,626            3,262
hold buffer area (um2)              659.3            266.1
setup at SS, ``func`` (ps)          +14.9            +18.8
hold at FF (ps)                     +15.0            +15.4
hold at SS (ps)                     +45.5            +47.1
clock insertion, skew at SS (ps)    284.9, 35.7      294.2, 50.8
placed cells                        98,356           94,026
power on the workload (mW)          118.0            118.2
==================================  ===============  ===============

Views
~~~~~

The views are those of release 1.0 with the scan order file added, all
rebuilt from the routed block of release 1.1.

==================================  ==============================================================
view                                check on release 1.1
==================================  ==============================================================
GDS (``arosa_ppe.gds``)             sign-off DRC (no marker beyond a stock block's) and LVS
LEF abstract (``arosa_ppe.lef``)    pin check: 453 pins with the routed DEF's shapes and layers,
                                    size equal to the die
Liberty at SS, TT and FF            model check: 5,400 arcs, largest difference 1.20, 0.77 and 1.15 ps
                                    against the block's own timing (limit 10 ps)
netlist (``arosa_ppe.v``)           sign-off equivalence with the synthesized netlist and with the
                                    RTL, gate-level bench runs
SPEF (``arosa_ppe.spef``)           the sign-off's own extraction
SDC, each mode and corner           read without warning in the plain timer on the netlist
pin order file                      pin check: every signal pin on its edge and in its place,
                                    174 chained pairs at equal offset and layer
scan order file                     sixteen chains of 1,006, 1,007 and 269 flops traced in the
                                    routed netlist, every scan flop on exactly one chain, the
                                    same chains shifted in the scan shift simulation
==================================  ==============================================================

Known limits
~~~~~~~~~~~~

The limits of release 1.0 below still hold, with these changes:

* The hold buffers that remain are estimates wherever they serve an SRAM,
  since the SRAM views are typical only. So are the taps' reach and the
  hold slack at the SRAM inputs.
* The SRAM clock taps stop where the SRAM clock pins would fall more than
  45 ps behind the latest register in the skew count, and the hold at the
  bank inputs is then met with 2,355 buffers.
* The worst hold at FF is now the register port input class
  (``cfg_in_wdata``), which a minimum input delay of 0 ps and the
  specification's 8 ps of hold uncertainty set.
* The LEF abstract carries no antenna figures, because the ASAP7 kit on
  this machine has no antenna rules and no pin antenna areas in its LEFs,
  so there is nothing to derive them from. The sign-off's antenna check
  finds no rules to judge (not applicable) on release 1.0 and 1.1 alike.

What was not run
~~~~~~~~~~~~~~~~

No FF view of the SRAMs exists, so the SRAM hold figures were not checked
against one. The models were not cross-checked in the plain timer beyond
the ports that release 1.0 reached, because OpenSTA 3.1.0 still stops with
a segmentation fault while timing a wrapper of the SS model in the
``func`` mode (tried again on the release 1.1 model). No flat timing of eight abutted
instances and no chip-level check of the clock balance have run.

Release 1.0
-----------

Release 1.0 is the block as the sign-off run signoff-5 passed it: commit
8b1717d, built from a clean checkout by ``make signoff`` with the
sign-off command's release bars (``SIGNOFF_FLAGS=--release``), which also
demand that nothing stands open in ``signoff/pending``. Its figures equal
those that signoff-4 recorded in ``runs/signoff.csv``. The RTL is frozen
at commit 4cdb41f with two butterfly lanes, and the outline at a die of
154.17 x 308.34 um.

Views
~~~~~

``make handoff`` builds every view from the routed block into
``build/arosa_ppe/handoff/``. The integration notes say how each one is
made.

==================================  ==============================================================
view                                check on release 1.0
==================================  ==============================================================
GDS (``arosa_ppe.gds``)             sign-off DRC (no marker beyond a stock block's) and LVS
LEF abstract (``arosa_ppe.lef``)    pin check: 453 pins with the routed DEF's shapes and layers,
                                    size equal to the die
Liberty at SS, TT and FF            model check: 5,400 arcs, largest difference 1.16, 2.24 and
                                    2.40 ps against the block's own timing (limit 10 ps)
netlist (``arosa_ppe.v``)           sign-off equivalence with the synthesized netlist and with the
                                    RTL, gate-level bench runs
SPEF (``arosa_ppe.spef``)           the sign-off's own extraction, line for line
SDC, each mode and corner           read without warning in the plain timer on the netlist
pin order file                      pin check: every signal pin on its edge and in its place,
                                    174 chained pairs at equal offset and layer
==================================  ==============================================================

Each of the project's own checks is also seen to fail on a bad input by
``make check_faults``: the floorplan check on a moved outline, the pin check
on a moved pin, a swapped order and a wrong size, and the model check on a
model with one arc moved by 20 ps.

Known limits
~~~~~~~~~~~~

* The SRAM views are typical only. Every SRAM path, the worst hold slack of
  the block (15.0 ps at FF, at the bank address pins), the SRAM power
  (98.5 of the 118.0 mW) and the IR drop are estimates.
* Setup margin at SS is 14.9 ps, set by the ``pk_ready`` input, which the
  specification lists as a known risk. The units' arithmetic keeps 19 to
  27 ps (run record Timing and power margins of the signed-off block).
* The block has 98,356 placed cells against the plan's 82,000, mostly in the
  spectral stage.
* At two lanes a sub-band takes 16,757 cycles, more than eight stream
  positions, so the default stream order stalls the row about 373 cycles a
  round. A scan still clears in about 0.84 ms.
* The flow's own extraction leaves the cut resistances out. Its worst
  slacks read 2.0 ps (setup at SS) and 0.5 ps (hold at FF) away from the
  sign-off's, and single port times up to 10.6 ps. The hand-off SPEF and
  the models have the cut resistances.
* OpenSTA stopped while timing a wrapper of the SS model from ``pk_ready``
  on, so the models were not cross-checked in that timer for every port.
* The LEF abstract carries no antenna figures, and no scan order file is
  delivered (release 1.1 adds the scan order file and gives the reason for
  the antenna figures).
* The sign-off's mutant check keeps mutants 25 and 29 as survivors. They
  are proved equivalent to the RTL only for resets of the specification's
  minimum length (run record Survivors of the mutant check and the DR-2
  clock gate check).
* The DR-2 check that every unit clock gate is open in reset runs in a
  white-box build of the testbench (``make check_gates_in_reset``), not in
  the sign-off's own bench runs.
* The sub-band figure (16,757 cycles) is the larger of the first-beat and
  last-beat intervals over held pairs, because the skid buffer accepts the
  next sub-band's first beat early.
* The equivalence job against the RTL cannot name a fault that synthesis
  itself makes. Such a fault ends as no answer after several minutes, which
  fails the check without a trace.
* The clock trunk is routed at double spacing and minimum width, and the
  unit clock gates sit three to five levels down the tree rather than
  driving clusters. Insertion and skew are within their limits.
