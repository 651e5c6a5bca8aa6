Release runs signoff-7 and signoff-8
====================================

Two whole runs of ``make signoff``, each from a fresh clone with an empty
``build/``, close release 1.1. Each rebuilt the block from synthesis to GDS,
ran the sign-off command, then the own checks, the hand-off views with the
pin, scan order and model checks, and ``check_faults``.

=========  ========  ==============================  ====================================
run        commit    command                         verdict
=========  ========  ==============================  ====================================
signoff-6  f1c930f   ``make signoff                  SIGNOFF PASS (28 passed, six N/A,
                     SIGNOFF_FLAGS=--record``        record written), own checks pass,
                                                     50 min; setup at SS 14.3 ps, under
                                                     this release's 14.9 ps target
signoff-7  d27fdfe   ``make signoff                  SIGNOFF PASS (28 passed, six N/A,
                     SIGNOFF_FLAGS=--record``        record written), own checks pass,
                                                     51 min
signoff-8  c7062eb   ``make signoff                  SIGNOFF PASS under the release bars
                     SIGNOFF_FLAGS=--release``       (29 passed, five N/A, nothing
                                                     open), own checks pass, 53 min
=========  ========  ==============================  ====================================

signoff-6 judged the commit before the setup ECO, and its record was
replaced by signoff-7's (run record Hold and scan recovery on the released
outline). Between d27fdfe and c7062eb only the tools README, the run
records, the record file and the documents changed. All three
runs built the same final DEF byte for byte as the flow in the working
checkout, so the run record's reading of signoff-7 holds for the release.

Results
-------

======================  ==========  ==========  ==========
slack (ps)              SS          TT          FF
======================  ==========  ==========  ==========
setup, ``func``         +18.8       +87.2       +122.1
hold, ``func``          +47.1       +26.6       +15.4
setup, ``shift``        +496.1      +597.6      +644.3
hold, ``shift``         +47.1       +26.6       +15.4
======================  ==========  ==========  ==========

==================================  =============================================
figure                              signoff-8
==================================  =============================================
router violations, DRC, LVS         0, 0 judged markers, pass
IR drop                             1.02% VDD, 1.10% VSS
power on the workload (TT)          118.2 mW, estimate
mutants                             28 of 30 (93.3%), 20 of 20 in control logic
coverage                            98.1% of lines, 97.1% of branches
sub-band cycles                     16,757 (931 under the 17,688 limit)
die                                 154.17 x 308.34 um, 47,536.8 um2
placed cells, cell area             94,026, 14,171.6 um2
hold buffers                        3,262, 266.1 um2
clock insertion, skew at SS         294.2 ps, 50.8 ps (clock check)
model check                         5,400 arcs, largest 1.20 / 0.77 / 1.15 ps
pin check                           453 pins, 174 chained pairs, pass
scan order file                     16 chains, 15,364 flops, pass
==================================  =============================================

Report excerpt
--------------

The excerpt of signoff-8 is ``runs/signoff_08_excerpt.txt``, and
``runs/signoff_08_layout.png`` is the picture of its routed block
(``scripts/layout_image.tcl`` on its ``final.def``).

What was not run
----------------

Both runs judge one flat level, so there is no flat timing across a
hierarchy. The SRAM views are typical only, and the sign-off marks every
path, power and IR figure that touches them as an estimate. The DRC deck
leaves 78,374 markers of rules that stock blocks also break unjudged. No
flat timing of eight abutted instances has run.
