Release 1.5: the release run signoff-20
=======================================

Release 1.5 puts spare cells and decap into the base layers of both levels.
Its release run, signoff-20, is ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of 35a201f with an empty build folder: both levels built
to GDS, the derivative first, each judged by the whole sign-off and then by
the own checks, the hand-off views, the model check, the row timing and the
fault tests. The layouts are byte for byte those of the working checkout in
which the spares, decap and the hold buffer take-back were closed
(``runs/spares_01_plan.rst``).

Verdicts
--------

* ``arosa_ppe_compact``, signoff-20: **SIGNOFF PASS** under the release
  bars, 29 checks passed, five not applicable (frozen, antenna, rebuilt,
  levels, faults), nothing open, record 19 of 19. Every own check, the
  hand-off views (with ``arosa_ppe_compact.spares`` and ``.decap``), the
  model check, the models in the plain timer, the row timing and
  ``check_faults`` passed. The run took 3,152 s to the sign-off's verdict.
* ``arosa_ppe``, signoff-22: **SIGNOFF PASS** under the release bars, 29 checks
  passed, nothing open, record 19 of 19 (3,566 s for the whole make
  target). Every own check, the hand-off views, the models in the plain
  timer, the row timing and ``check_faults`` passed, but **the model check
  failed** on one of 5,400 arcs: the SS model's ``scan_in[7]`` setup in
  shift reads 5.13 ps where the block reads -5.66 ps, 10.79 ps apart
  against the 10 ps limit. The same arc class reads 6.6 ps at TT and FF and
  7.80 ps at SS on the derivative; release 1.4 read at most 0.66 ps on the
  block. The cause was not analysed in this job; the miss stands in
  ``signoff/pending`` (``arosa_ppe_model_check``), so ``arosa_ppe`` is not
  signed off.

The block's sign-off in signoff-20 had passed every check it had finished
when its routing check stopped with an error (its router was killed for
memory, exit -9) while the CI run ci-8 ran beside it. ci-8 was stopped, and
signoff-22 ran ``make signoff LEVEL=arosa_ppe SIGNOFF_FLAGS=--release`` in
the same clone, on the layout that signoff-20 had built.

Excerpts of both sign-off reports stand in ``runs/signoff_20_excerpt.txt``,
and the layout pictures in ``runs/signoff_20_layout.png`` (``arosa_ppe``)
and ``runs/signoff_20_layout_compact.png``.

The first release run
---------------------

signoff-17 ran the same command on fb1ab5a. The derivative's sign-off
failed on ``record`` alone::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 6.5805e+05, recorded as 6.7525e+05 (within 1.35e+04)
    SIGNOFF FAIL arosa_ppe_compact (not signed off): 28 passed; failed: record

The hold ECO had taken back 1,062 buffers and shortened the derivative's
wire by 2.5%, past the 2% that the record allows. Of its own checks only
the equivalence failed: the equivalence tool gave no answer, since the 154 spare flops
have no partner in the synthesized netlist and the next flops' scan inputs
rest on them (``unmatched-registers``). The equivalence job now drops the
unused spares from its copy of the netlist and ties the scan nets they
drove low (679bfa3); on the block the proof then passed in 5 s. The run
was stopped by hand in the block's flow, since the block's record had the
same cause to fail. ``--record --only
placement,routing,power,slack,constrained,exceptions,goals`` on each level
(signoff-18 and signoff-19, on layouts equal to the clean clone's) wrote
the rows, committed as 35a201f.

Figures
-------

==============================  =============================  ==============================
figure                          arosa_ppe (signoff-22)         arosa_ppe_compact (signoff-20)
==============================  =============================  ==============================
setup at SS / TT / FF, func     +20.5 / +90.9 / +127.5 ps      +20.8 / +89.0 / +124.1 ps
setup at SS, shift              +568.4 ps                      +594.9 ps
hold at SS / TT / FF, func      +41.4 / +27.2 / +13.0 ps       +43.0 / +26.0 / +14.8 ps
hold at FF, shift               +10.4 ps                       +14.8 ps
hold buffers                    2,401                          2,660
power, whole run / streaming    110.84 / 128.74 mW             110.64 / 127.96 mW
IR drop VDD / VSS               1.05% / 1.09%                  0.98% / 1.05%
clk insertion / skew at SS      320.2 / 55.5 ps                306.9 / 47.3 ps
cfg_clk insertion / skew at SS  208.1 / 10.7 ps                212.5 / 15.9 ps
placed cells, cell area         85,150, 13,623.6 um2           85,477, 13,597.5 um2
wire length                     671,751 um                     658,051 um
spares: clusters, cells, area   95, 1,330, 175.9 um2           77, 1,078, 142.6 um2
worst spare reach               19.06 um                       18.82 um
decap cells, area               63,063, 13,956.1 um2           40,903, 6,905.9 um2
utilization with spares         56.80%                         67.01%
SLVT share                      0.58%                          0.64%
model check, largest arc        10.79 (miss) / 6.56 / 6.62 ps  7.80 / 6.35 / 6.55 ps
row: worst link setup, hold FF  +191.0 ps, +95.9 ps            +230.3 ps, +77.5 ps
skew tolerated clk / cfg_clk    95.9 / 105.7 ps                77.5 / 104.0 ps
==============================  =============================  ==============================

Power is at TT on the workload and an estimate, since the SRAM views are
typical only; both windows stay within 0.5% of release 1.4's (at most
111.00 / 129.17 mW for the block, 110.97 / 128.51 mW for the derivative).
The block's shift hold at FF is the thinnest margin, +10.4 ps on
``scan_in[12]`` to its chain's first flop, a spare flop at the south edge
(the flow times no scan port, so nothing padded it).
