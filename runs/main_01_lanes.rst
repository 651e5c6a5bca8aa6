Lane count at the first synthesis
=================================

Runs main_01 and main_02 (``runs.csv``): the whole design synthesized and
placed at four lanes (``LANES`` = 4) and at two, at full size, with the RTL of
the first integration.

The plan expected about 70,000 synthesized and 82,000 placed cells at four
lanes. The first whole synthesis gave 93,921 cells, of which 15,099 were
registers, and placement gave 102,145 cells. The FFT core was near its guide,
but the spectral stage came out at about 38,000 cells against 14,000,
because each of its products is split into digit partial products to meet
781 ps. At two lanes the core loses two lanes and half of each crossbar port.

=============================  ===========  ===========
figure                         four lanes   two lanes
=============================  ===========  ===========
synthesized cells              93,921       74,881
placed cells                   102,145      about 81,500 (scaled)
sub-band cycles, planned       10,416       16,560
budget 24,576/lanes + 5,400    11,544       17,688
=============================  ===========  ===========

Two lanes come nearest the 82,000 placed cells of the plan, and still meet
the sub-band budget, so ``LANES`` is 2 in ``rtl/arosa_ppe.sv`` and in
``flow/config.mk``. The bench's workload later measured 16,757 cycles against
17,688. The two-lane placement was also faster to close: its first placed
worst slack was -85 ps against -208 ps at four lanes, all of it in the
spectral stage.

Note that at two lanes a sub-band takes longer than the eight stream
positions (16,384 cycles) that the default tag mask leaves between one
instance's sub-bands, so the row stalls for about 200 cycles once per
round. The specification states the spacing rule for two lanes.
