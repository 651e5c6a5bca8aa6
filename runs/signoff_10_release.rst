Release runs signoff-9 and signoff-10
=====================================

Two whole runs of ``make signoff``, each from a fresh clone with an empty
``build/``, close release 1.2. Each rebuilt the block from synthesis to GDS,
ran the sign-off command and, beside it, the power check over the streaming
window, then the own checks, the hand-off views with the pin, scan order
and model checks, ``check_faults`` and the power breakdown.

==========  ========  ==============================  ====================================
run         commit    command                         verdict
==========  ========  ==============================  ====================================
signoff-9   a5faf1a   ``make signoff                  SIGNOFF PASS (28 passed, six N/A,
                      SIGNOFF_FLAGS=--record``        record written); own checks fail on
                                                      utilization and the model check,
                                                      60 min
signoff-10  1a455ed   ``make signoff                  SIGNOFF PASS under the release bars
                      SIGNOFF_FLAGS=--release``       (29 passed, five N/A, nothing
                                                      open); own checks fail on the model
                                                      check alone, 61 min
==========  ========  ==============================  ====================================

Between a5faf1a and 1a455ed the run records, the record file, the floorplan
notes and the utilization check changed (commit c19763d, which holds the
netlist to the 58% start rather than to a window around it). Both runs and
the flow in the working checkout (trial H) built the same final DEF byte for
byte, so the run record Clock gating of the free registers reads signoff-9
for the release.

Results
-------

======================  ==========  ==========  ==========
slack (ps)              SS          TT          FF
======================  ==========  ==========  ==========
setup, ``func``         +20.9       +92.1       +125.6
hold, ``func``          +46.4       +29.8       +16.1
setup, ``shift``        +558.3      +634.0      +671.9
hold, ``shift``         +46.4       +29.8       +16.1
======================  ==========  ==========  ==========

==================================  =============================================
figure                              signoff-10
==================================  =============================================
router violations, DRC, LVS         0, 0 judged markers, pass
IR drop                             0.95% VDD, 1.09% VSS
power on the workload (TT)          110.4 mW, estimate; 128.5 mW over the
                                    streaming window
clock + registers                   9.19 mW whole run, 17.41 mW streaming
mutants                             28 of 30 (93.3%), 20 of 20 in control logic
coverage                            98.2% of lines, 97.2% of branches
sub-band cycles                     16,757 (931 under the 17,688 limit)
die                                 154.17 x 308.34 um, 47,536.8 um2
placed cells, cell area             84,678, 13,482.9 um2
hold buffers                        3,187, 266.9 um2
clock insertion, skew at SS         304.3 ps, 48.3 ps (clock check)
model check                         5,400 arcs, 6 over the limit (``scan_en``
                                    setup to ``clk``, 52.7 to 88.4 ps)
pin check                           453 pins, 174 chained pairs, pass
scan order file                     16 chains, 15,380 flops, pass
clock gate rules                    348 gates (344 inferred), pass
==================================  =============================================

Report excerpt
--------------

The excerpt of signoff-10 is ``runs/signoff_10_excerpt.txt``, and
``runs/signoff_10_layout.png`` is the picture of its routed block
(``scripts/layout_image.tcl`` on its ``final.def``).

What was not run
----------------

Both runs judge one flat level, so there is no flat timing across a
hierarchy. The SRAM views are typical only, and the sign-off marks every
path, power and IR figure that touches them as an estimate. The DRC deck
leaves 76,411 markers of rules that stock blocks also break unjudged. No
flat timing of eight abutted instances has run. The power check counts no
glitches, since its activity comes from a simulation without delays.
