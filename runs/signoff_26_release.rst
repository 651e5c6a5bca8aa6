Release 1.6: the release runs signoff-26 and signoff-27
=======================================================

Release 1.6 mends the stream port, the register crossing and the clock
check (``runs/ports_01_stream_crossing_clock.rst``) and lays out both
levels anew. signoff-24 and signoff-25 (``--record --only`` over the checks
whose figures move, on the working build) wrote both levels' rows of
``runs/signoff.csv`` in cf7ed35.

signoff-26 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of cf7ed35 with an empty build folder, the derivative first; nothing ran
beside it. It built both levels to GDS and judged the derivative by the
whole sign-off and then by the own checks, the hand-off views, the model
check, the row timing and the fault tests. The block's whole sign-off
then failed its structure check on one item, ``nets with drivers that can
fight: scan_out[10]``, and the run was stopped there by hand, before the
block's own checks.

The cause is a name. In the block's synthesized netlist each ``scan_out``
port is buffered from one tie-low net. The scan stitch moves each port to
its chain's end and leaves the old buffer driving a net that still bears
the port's name; on this layout repair later gave that net a load (a
flop's tied-low ``D``), so the DEF holds a second net named
``scan_out[10]`` besides the port's, and the check joins nets by name.
14c6d4b renames such a net in the finishing stage (``scan_out_10__internal``
on the block, none on the derivative). Placement, routing and timing are
untouched: rerun on the working builds, the derivative's final DEF and
netlist stay byte for byte those of signoff-26, and the block's change only
in that net's name.

signoff-27 is ``make signoff LEVEL=arosa_ppe SIGNOFF_FLAGS=--release`` in
the same clone at 14c6d4b: the finishing stage and the GDS of the block
again, then its whole sign-off, own checks, hand-off, row timing and fault
tests; nothing ran beside it. make ended with status 0 after 4,354 s.

Verdicts
--------

* ``arosa_ppe_compact`` (signoff-26, cf7ed35; its layout is byte for byte
  the same at 14c6d4b): **SIGNOFF PASS** under the release bars, 29 checks
  passed, five not applicable (frozen, antenna, rebuilt, levels, faults),
  nothing open, record 19 of 19. Every own check, the hand-off views, the
  model check (5,400 of 5,400 arcs, largest difference 1.13 ps), the models in the plain timer (451 of 451 ports at
  each corner), the row timing and ``check_faults`` passed.
* ``arosa_ppe`` (signoff-27, 14c6d4b): **SIGNOFF PASS** under the release bars, 29 checks passed, the same five not applicable, nothing open, record 19 of 19. Every own check, the hand-off views, the model check (5,400 of 5,400 arcs, largest difference 1.10 ps), the models in the plain timer (451 of 451 ports at each corner), the row timing and ``check_faults`` passed.

Figures
-------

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

The clock figures are the clock check's on the hand-off SPEF, whose
extraction has the cut resistances and equals the sign-off's; the plain
timer agreed within 1 ps on each level (``make check_clock_cross``), and
on the flow's own extraction the comparison failed as it must.

Excerpts of the sign-off reports stand in ``runs/signoff_26_excerpt.txt``,
and the layout pictures of the release build in
``runs/signoff_26_layout.png`` (``arosa_ppe``, signoff-27) and
``runs/signoff_26_layout_compact.png`` (signoff-26); the README shows the
same.
