Releases 1.7 and 1.8: the release runs signoff-37 and signoff-40
================================================================

Release 1.7 keeps the table staging parts through any number of ``rst_n``
pulses and takes the DC clock gate cells off the tree builder's list;
release 1.8 adds the SRAM clock tap rule at the late end. The causes, tests
and working-build runs are in ``runs/ports_02_two_resets.rst``.
signoff-35 and signoff-36 (``--record --only
size,placement,routing,constrained,exceptions`` on the working build) wrote
both levels' rows of ``runs/signoff.csv`` in b3ab777; the power and slack
rows stay those of release 1.6. Each release run below compared every
figure with that record under ``--release`` and found it within bounds.

signoff-37
----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of b3ab777 with
an empty build folder, the derivative first; nothing ran beside it. It
built both levels to GDS and judged each by the whole sign-off, then by the
own checks, the hand-off views, the model check, the row timing and the
fault tests. make ended with status 2 after 9,701 s.

* ``arosa_ppe_compact``: **SIGNOFF PASS** under the release bars, 29 checks
  passed, five not applicable (frozen, antenna, rebuilt, levels, faults),
  nothing open, record 19 of 19. ``make check_clock`` failed: ``clk`` skew
  61.5 ps at SS against 60 ps, from the clock pin of bank 3 of the first
  half (261.7 ps) to that of bank 1 of the same half (323.2 ps), so ``make
  check_clock_cross`` did not run. Every other own check, the hand-off
  views, the model check (5,400 of 5,400 arcs, largest difference 1.18
  ps), the models in the plain timer, the row timing and ``check_faults``
  passed. Not signed off.
* ``arosa_ppe``: **SIGNOFF PASS** under the release bars, 29 checks passed,
  the same five not applicable, nothing open, record 19 of 19. Every own
  check, the hand-off views, the model check (5,400 of 5,400 arcs, largest
  difference 1.22 ps), the models in the plain timer (451 of 451 ports at
  each corner), the row timing and ``check_faults`` passed. Signed off.

signoff-40
----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of b5d3855 with
an empty build folder, the derivative first; nothing ran beside it. make
ended with status 0 after 9,831 s. The derivative's final DEF and
netlist are byte for byte those of the working build on which signoff-38
and signoff-39 ran; the block's final DEF, netlist and GDS are byte for
byte those of signoff-37.

* ``arosa_ppe_compact``: **SIGNOFF PASS** under the release bars, 29 checks
  passed, five not applicable, nothing open, record 19 of 19. Every own
  check (``make check_clock``: ``clk`` 260.8 to 315.6 ps, skew 54.8 ps;
  ``make check_clock_cross`` within 1.0 ps), the hand-off views, the model
  check (5,400 of 5,400 arcs, largest difference 2.02 ps), the models in
  the plain timer (451 of 451 ports at each corner), the row timing and
  ``check_faults`` passed. Signed off.
* ``arosa_ppe``: **SIGNOFF PASS** under the release bars, 29 checks
  passed, five not applicable, nothing open, record 19 of 19. Every own
  check (``make check_clock``: ``clk`` 268.1 to 315.3 ps, skew 47.1 ps),
  the hand-off views, the model check (5,400 of 5,400 arcs, largest
  difference 1.22 ps), the models in the plain timer, the row timing and
  ``check_faults`` passed. Signed off. Its figures are those of
  signoff-37, the layout being the same.

Figures of signoff-40
---------------------

===============================  =============================  ==========================
figure                           arosa_ppe                      arosa_ppe_compact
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

Excerpts of the sign-off reports stand in ``runs/signoff_40_excerpt.txt``
(and ``runs/signoff_37_excerpt.txt`` for signoff-37), and the layout
pictures of the release build in ``runs/signoff_37_layout.png``
(``arosa_ppe``, the same in signoff-40) and
``runs/signoff_40_layout_compact.png`` (``arosa_ppe_compact``); the README
shows the same.
