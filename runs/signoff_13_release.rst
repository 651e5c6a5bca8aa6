Release 1.4: sign-off of both levels
====================================

Release 1.4 is commit 1fbc2cc (the code of 69d7745 with the
derivative's record): the block ``arosa_ppe`` as releases 1.2
and 1.3 built it, and the compact derivative ``arosa_ppe_compact``. This
record gives the runs that judged it, in order, and what each showed.

Runs
----

signoff-13: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
69d7745 with a copy of the shared folder beside it, the derivative first.

* ``arosa_ppe_compact``: the flow rebuilt the derivative from RTL; its final
  DEF, netlist and synthesized netlist are byte for byte those of the
  working build and of CI run ``ci-7``, and its GDS equal but for header
  dates. The sign-off ended **SIGNOFF FAIL** with 28 checks passed, five not
  applicable (frozen, antenna, rebuilt, levels, faults) and one failed:
  ``record``, "runs/signoff.csv has no row for arosa_ppe_compact: run once
  with --record, and commit it". The release bars judge the run's main
  figures against a recorded row, and the new level had none. Every own
  check, the hand-off views, the model check, the models in the plain timer,
  the row timing and ``check_faults`` passed in the same run.
* ``arosa_ppe``: the flow rebuilt the block from RTL; its final DEF and
  netlist are byte for byte those of ``signoff-12`` (release 1.3), its GDS
  equal in all 16,144,711 records with the 209 header dates left out. Its
  sign-off had started when the run was stopped, by hand, so that the
  derivative's record and release runs could take their turn within the
  session (one whole sign-off at a time). The block's own checks then ran
  on that clean build (``make -k -j 3 LEVEL=arosa_ppe checks check_clock
  check_floorplan handoff row_timing check_faults port_reference``):
  every check and every fault test passed (exit 0 after 651 s;
  verdict lines in ``runs/signoff_13_excerpt.txt``).

signoff-14: ``signoff run signoff/arosa_ppe_compact.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals`` on
the working build of the derivative (the same bytes as signoff-13's). These
are the checks whose figures the record holds. It ended SIGNOFF PARTIAL by its
``--only``, with the nine checks passed and 17 figures written to
``runs/signoff.csv`` (record not applicable in a recording run); the file
was committed as 1fbc2cc.

signoff-15: ``signoff run signoff/arosa_ppe_compact.toml --release`` on the
same build, with the record of signoff-14 committed. **SIGNOFF PASS** under the release bars: 29 checks
passed, five not applicable (frozen, antenna, rebuilt, levels, faults),
nothing open, the record within 2% on all 19 items (excerpt in
``runs/signoff_15_excerpt.txt``).

signoff-16: ``signoff run signoff/arosa_ppe.toml --release`` in the clean
clone, brought to 1fbc2cc, on the block that signoff-13 had rebuilt there.
It ended **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (excerpt in
``runs/signoff_16_excerpt.txt``).

Derivative figures
------------------

=====================================  ==========================================
figure                                 arosa_ppe_compact
=====================================  ==========================================
die                                    142.02 x 284.04 um, 40,339.4 um2
setup func SS / TT / FF                +20.3 / +91.3 / +129.0 ps
hold func SS / TT / FF                 +44.4 / +28.2 / +15.0 ps
setup shift SS / TT / FF               +564.4 / +642.4 / +683.4 ps
hold buffers                           3,486
placed cells, cell area                85,760, 13,516.2 um2
SLVT share                             0.70%
clock insertion / skew at SS           311.6 / 56.6 ps clk, 204.1 / 11.8 ps
                                       cfg_clk
IR drop VDD / VSS                      0.977% / 1.054%
power at TT, whole run / streaming     110.42 / 127.87 mW
wire length                            675,248 um
model check                            5,400 arcs; largest 0.76 ps SS, 0.70 ps
                                       TT, 1.44 ps FF; clock tree arcs within
                                       0.17 ps
models in the plain timer              451 of 451 ports at SS, TT, FF
row of eight                           28 links; worst setup +209.4 ps (stream
                                       back, SS), worst hold +80.3 ps (stream
                                       forward, FF)
neighbour skew the row tolerates       80.3 ps clk, 106.3 ps cfg_clk
density by region, routed              band 62.5%, west 62.8%, east 63.5%
=====================================  ==========================================

Timing, power, IR and record figures are signoff-15's (equal to
signoff-13's), hold buffers from the final netlist, the rest from the own
checks of signoff-13. The layout picture of signoff-13's derivative is
``runs/signoff_13_layout.png`` (``make layout_image``).

What was not run
----------------

* ``arosa_ppe``'s own checks ran apart from its sign-off (both in the
  clean clone), since signoff-13's ``make signoff`` was stopped before
  them.
* signoff-15 ran in the working checkout on the build that signoff-13 had
  shown to equal a clean checkout's, not from a clean checkout of its own.
