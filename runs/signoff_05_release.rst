Release runs signoff-4 and signoff-5
====================================

Two whole runs of ``make signoff``, each from a fresh clone with an empty
``build/``, close the frozen design and release it. Each rebuilt the block
from synthesis to GDS, ran the sign-off command, then the own checks, the
hand-off views with the model check, and ``check_faults``.

=========  ========  ==============================  ====================================
run        commit    command                         verdict
=========  ========  ==============================  ====================================
signoff-4  69178bb   ``make signoff                  SIGNOFF PASS (28 passed, six N/A,
                     SIGNOFF_FLAGS=--record``        record written), own checks pass,
                                                     54 min
signoff-5  8b1717d   ``make signoff                  SIGNOFF PASS under the release bars
                     SIGNOFF_FLAGS=--release``       (29 passed, five N/A, nothing
                                                     open), own checks pass, 60 min
=========  ========  ==============================  ====================================

The sign-off command refuses ``--release`` and ``--record`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so the figures were recorded first. signoff-4 rewrote
``runs/signoff.csv`` with the same 17 figures that signoff-3 had written,
and the release run then compared its figures with that file. Between the
two commits only comments of the testbench and of the clock gate and mutant
scripts changed, and the clock gate check moved to the simulator's
Verilator-style command.

Both runs built a final DEF that is the same byte for byte as the one that
signoff-3 passed, so the run record Timing and power margins of the
signed-off block reads this layout too.

Results
-------

Both runs gave the same figures, which also equal signoff-3's.

======================  ==========  ==========  ==========
slack (ps)              SS          TT          FF
======================  ==========  ==========  ==========
setup, ``func``         +14.9       +86.3       +124.3
hold, ``func``          +45.5       +27.9       +15.0
setup, ``shift``        +508.3      +603.1      +645.9
hold, ``shift``         +45.5       +27.9       +15.0
======================  ==========  ==========  ==========

==================================  =============================================
figure                              signoff-5
==================================  =============================================
router violations, DRC, LVS         0, 0 judged markers, pass
IR drop                             0.995% VDD, 1.102% VSS
power on the workload (TT)          118.0 mW, estimate
mutants                             28 of 30 (93.3%), 20 of 20 in control logic
coverage                            98.1% of lines, 97.1% of branches
sub-band cycles                     16,757 (931 under the 17,688 limit)
die                                 154.17 x 308.34 um, 47,536.8 um2
placed cells                        98,356
model check                         5,400 arcs, largest 1.16 / 2.24 / 2.40 ps
pin check                           453 pins, 174 chained pairs, pass
==================================  =============================================

The two mutants that the check still lists, 25 and 29, are proved
equivalent for legal reset lengths (run record Survivors of the mutant
check and the DR-2 clock gate check).

Report excerpt
--------------

The excerpt of signoff-5 is ``runs/signoff_05_excerpt.txt``, and
``runs/signoff_05_layout.png`` is the picture of its routed block
(``scripts/layout_image.tcl`` on its ``final.def``).

What was not run
----------------

Both runs judge one flat level, so there is no flat timing across a
hierarchy. The SRAM views are typical only, and the sign-off marks every
path, power and IR figure that touches them as an estimate. The DRC deck
leaves 78,499 markers of rules that stock blocks also break unjudged. No
flat timing of eight abutted instances has run.
