Release runs signoff-11 and signoff-12
======================================

Two whole runs of ``make signoff SIGNOFF_FLAGS=--release``, each from a
fresh clone with an empty ``build/`` and the locked limits beside it, close
release 1.3. Each rebuilt the block from synthesis to GDS, ran the sign-off
command and, beside it, the power check over the streaming window, then the
own checks, the hand-off views with the pin, scan order and model checks,
the models in the plain timer, the row timing, ``check_faults`` and the
power breakdown.

==========  ========  ======================================  =====================
run         commit    verdict                                 time
==========  ========  ======================================  =====================
signoff-11  e23f5f7   SIGNOFF PASS under the release bars     72 min, make exit 2
                      (29 passed, five N/A, nothing open);
                      every own check passed but
                      ``check_models_fault``, which stopped
                      before its clock tree case (below)
signoff-12  869d36a   SIGNOFF PASS under the release bars     67 min, make exit 0
                      (29 passed, five N/A, nothing open);
                      every own check passed, the model
                      check included
==========  ========  ======================================  =====================

``check_models_fault`` in signoff-11 copied the model side of ``SS_func``
for its new clock tree case before ``make -j 3`` had written that file,
since the target did not name it as a prerequisite; it stopped at the copy
(``cp: cannot stat``). Commit 11355ef names it. Its first case had failed
on the moved arc as it must.

signoff-11 rebuilt signoff-10's final DEF and netlist byte for byte, and a
GDS that differed from signoff-10's in 1,254 bytes, all in the dates of the
library and cell headers. Commit 869d36a writes the GDS without those
dates. signoff-12 rebuilt the same DEF and netlist (md5 1a2cb027... and
6208473...), and ``scripts/gds_compare.py`` finds its GDS equal to
signoff-10's in all 16,144,711 records with the 209 dated headers' dates
left out; it fails on a copy with one byte of one XY record changed. The
GDS of signoff-12 equals the one that the working checkout wrote from the
same DEF byte for byte (md5 5b4ad134...).

Since the layout is that of signoff-9, which wrote ``runs/signoff.csv``, no
record run was made; the ``record`` check of signoff-12 passed against it
(19 of 19 figures).

Results
-------

The sign-off figures equal those of signoff-10 (run record Release runs
signoff-9 and signoff-10):

======================  ==========  ==========  ==========
slack (ps)              SS          TT          FF
======================  ==========  ==========  ==========
setup, ``func``         +20.9       +92.1       +125.6
hold, ``func``          +46.4       +29.8       +16.1
setup, ``shift``        +558.3      +634.0      +671.9
hold, ``shift``         +46.4       +29.8       +16.1
======================  ==========  ==========  ==========

==================================  =============================================
figure                              signoff-12
==================================  =============================================
router violations, DRC, LVS         0, 0 judged markers, pass
IR drop                             1.09% on the worse rail (VSS)
power on the workload (TT)          110.4 mW, estimate; 128.5 mW over the
                                    streaming window
mutants                             28 of 30 (93.3%), 20 of 20 in control logic
coverage                            98.2% of lines, 97.2% of branches
sub-band cycles                     16,757 (931 under the 17,688 limit)
placed cells, cell area             84,678, 13,482.9 um2
clock insertion, skew at SS         304.3 ps, 48.3 ps ``clk``; 207.4 ps, 14.5 ps
                                    ``cfg_clk`` (clock check)
model check                         5,400 arcs, largest difference 0.66 ps
                                    (``cfg_out_we`` clock-to-out at SS); clock
                                    tree arcs within 0.19 ps
models in the plain timer           451 of 451 ports timed at SS, TT and FF in
                                    func, shift and with the scan enable free
row of eight instances              28 links, worst setup +262.1 ps at SS,
                                    worst hold +80.8 ps at FF; neighbours
                                    tolerate 80.8 ps ``clk``, 108.0 ps
                                    ``cfg_clk``
pin check                           453 pins, 174 chained pairs, pass
scan order file                     16 chains, 15,380 flops, pass
clock gate rules                    348 gates (344 inferred), pass
own checks on bad inputs            each fails as it must, the model check's two
                                    copies, the plain timer's and the row's
                                    included
==================================  =============================================

The row's reference arrivals and every link's slack equal those of the run
record Row timing from the delivered models, and the model check's figures
those of the run record Hand-off models of release 1.2.

Report excerpt
--------------

The excerpt of signoff-12 is ``runs/signoff_12_excerpt.txt``. The routed
block is that of signoff-10, whose picture is
``runs/signoff_10_layout.png``.

What was not run
----------------

The runs judge one flat level, so there is no flat timing across a
hierarchy. The SRAM views are typical only, and the sign-off marks every
path, power and IR figure that touches them as an estimate. The DRC deck
leaves 76,411 markers of rules that stock blocks also break unjudged. The
row of eight instances is timed from the models in the functional mode
only, with no wire between neighbours; no flat timing of eight routed
netlists has run. The power check counts no glitches, since its activity
comes from a simulation without delays.
