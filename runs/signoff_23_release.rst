Release 1.5: the release run signoff-23
=======================================

Release 1.5 puts spare cells and decap into the base layers of both levels
(``runs/spares_01_plan.rst``). Its first release runs, signoff-20 and
signoff-22 on 35a201f (``runs/signoff_20_release.rst``), signed off the
derivative, but the block's own model check failed on one arc, the SS
model's ``scan_in[7]`` setup in shift (10.79 ps against 10 ps). The cause
was the model writer's free scan enable at the chains that start at a
spare flop (``runs/handoff_03_spare_scan_arcs.rst``); commit 07c04f5 takes
each scan input's arcs from a model written with ``scan_en`` at 1, and
4f3f2f0 empties ``signoff/pending``.

signoff-23 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of 4f3f2f0 with an empty build folder: both levels built to GDS, the derivative first, each judged by the
whole sign-off and then by the own checks, the hand-off views, the model
check, the row timing and the fault tests. make ended with status 0 after
6,102 s. Beside it ran only the ECO stage's fault test in the working
checkout (``make check_eco_bad``, 4 threads, twice, about three minutes in
all, during the derivative's first sign-off checks).

Verdicts
--------

* ``arosa_ppe_compact``: **SIGNOFF PASS** under the release bars, 29
  checks passed, five not applicable (frozen, antenna, rebuilt, levels,
  faults), nothing open, record 19 of 19; the last check ended 2,149 s into
  the sign-off. Every own check, the hand-off views (with
  ``arosa_ppe_compact.spares`` and ``.decap``), the model check (5,400 of
  5,400 arcs, largest difference 0.66 ps), the models in the plain timer
  (451 of 451 ports at each corner), the row timing and ``check_faults``
  passed.
* ``arosa_ppe``: **SIGNOFF PASS** under the release bars, 29 checks
  passed, the same five not applicable, nothing open, record 19 of 19; the
  last check ended 2,539 s into the sign-off. Every own check, the hand-off
  views, the model check (5,400 of 5,400 arcs, largest difference 1.40 ps),
  the models in the plain timer (451 of 451 ports), the row timing and
  ``check_faults`` passed.

Both levels are signed off and their hand-offs are complete.

Same layouts as the first release runs
--------------------------------------

The final DEF, netlist and database of each level are byte for byte those
of signoff-20 (and of the working checkout), and the GDS files are equal
byte for byte (``cmp``): the commits after 35a201f change no file that the
layout stages read. The sign-off's figures are therefore those of
signoff-20 and signoff-22 to the last digit (``figures:`` lines in the
excerpt). The hand-off models differ from signoff-20's only in the scan
inputs' timing groups, and the row timing reports are equal to signoff-20's
line for line, since the row is timed in ``func``, where no scan input is.

Excerpts of both sign-off reports and of the model check stand in
``runs/signoff_23_excerpt.txt``. The layout pictures that signoff-23 wrote
(``build/LEVEL/final.png``) are byte for byte those committed from
signoff-20, ``runs/signoff_20_layout.png`` for ``arosa_ppe`` and
``runs/signoff_20_layout_compact.png``; the README's pictures show the
same layouts.

Figures
-------

==============================  =========================  ==========================
figure                          arosa_ppe                  arosa_ppe_compact
==============================  =========================  ==========================
setup at SS / TT / FF, func     +20.5 / +90.9 / +127.5 ps  +20.8 / +89.0 / +124.1 ps
setup at SS, shift              +568.4 ps                  +594.9 ps
hold at SS / TT / FF, func      +41.4 / +27.2 / +13.0 ps   +43.0 / +26.0 / +14.8 ps
hold at FF, shift               +10.4 ps                   +14.8 ps
hold buffers                    2,401                      2,660
power, whole run / streaming    110.84 / 128.74 mW         110.64 / 127.96 mW
IR drop VDD / VSS               1.05% / 1.09%              0.98% / 1.05%
clk insertion / skew at SS      320.2 / 55.5 ps            306.9 / 47.3 ps
cfg_clk insertion / skew at SS  208.1 / 10.7 ps            212.5 / 15.9 ps
placed cells, cell area         85,150, 13,623.6 um2       85,477, 13,597.5 um2
wire length                     671,751 um                 658,051 um
spares: clusters, cells, area   95, 1,330, 175.9 um2       77, 1,078, 142.6 um2
worst spare reach               19.06 um                   18.82 um
decap cells, area               63,063, 13,956.1 um2       40,903, 6,905.9 um2
utilization with spares         56.80%                     67.01%
SLVT share                      0.58%                      0.64%
model check, largest arc at     +1.40 / +0.78 / +1.21 ps   -0.66 / +0.55 / -0.62 ps
SS / TT / FF
row: worst link setup, hold FF  +191.0 ps, +95.9 ps        +230.3 ps, +77.5 ps
skew tolerated clk / cfg_clk    95.9 / 105.7 ps            77.5 / 104.0 ps
==============================  =========================  ==========================

Power is at TT on the workload and an estimate, since the SRAM views are
typical only; both windows stay within 0.5% of release 1.4's (at most
111.00 / 129.17 mW for the block, 110.97 / 128.51 mW for the derivative).
The block's largest model check difference is now ``scan_en``'s hold arc
in the enable mode, as it was in signoff-22. The block's shift hold at FF
is its thinnest margin, +10.4 ps on ``scan_in[12]`` to its chain's first
flop, a spare flop (the flow times no scan port, so nothing padded it).

What was not run
----------------

* The rehearsal of a metal-only change (signoff-21), the new fault test
  of its stage (``make check_eco_bad``) and its scan shift simulation
  (``make check_scan_rehearsal``) are outside ``make signoff``; they were
  run on the same base in the working checkout
  (``runs/spares_02_rehearsal.rst``).
* CI is not part of the release run. It passed on clean clones of
  a49274d (ci-9, 1,298 s) and of 48076d6, which holds 4f3f2f0 and this
  record's first version (ci-10, 1,276 s).
