Closure of the compact derivative
=================================

The derivative's first routed run (outline and trials in
``runs/compact_01_outline.rst``) was judged by the sign-off's timing groups
and by the own checks; this record lists what missed, class by class, the
cause of each and its fix, with figures before and after. The sign-off
figures come from ``signoff run signoff/arosa_ppe_compact.toml --only
timing`` and ``--only slack`` with an ``--out`` of their own; class figures
from ``make timing_classes`` on the first of those runs.

First routed run
----------------

Run of 94a84a7 (``make LEVEL=arosa_ppe_compact finish``), judged by
``signoff --only timing`` (8 passed, 998 s):

======================  ======================================  ===========
figure                  first run                               target
======================  ======================================  ===========
setup at SS, func       +0.6 ps (``pk_ready`` to                +15 ps
                        ``u_peak_port.pk_data[5]``)
next setup class at SS  +21.2 ps (spectral stage)               +15 ps
hold at SS / FF, func   +43.4 / +15.1 ps                        +10 ps
setup at SS, shift      +571.8 ps                               0
clock insertion / skew  315.3 / 59.2 ps (clk), 203.2 / 11.0 ps  380 / 60 ps
                        (cfg_clk)
======================  ======================================  ===========

The hand-off of the same run failed two own checks: the model check, on
the clock tree arcs of ``clk`` (up to +0.30 ps against the 0.2 ps that the
check allows them; every port arc within 1.44 ps), and the scan chain
fault test, which could not find the driver of ``scan_out[5]``.

Setup of the ``pk_ready`` class
-------------------------------

Class reading at SS (``make timing_classes``): the 66 endpoints of the
``port peak in`` class all had less than 50 ps, the worst +0.6 ps; hold at
FF of the class +18.1 ps. The worst path ran through a ``BUFx2`` named
``hold_pad_port``, 37.3 ps at SS, that the setup ECO had put on the
``B1`` input of the ``AO22`` in front of ``pk_data[5]``. The ECO pads a
port input path whose hold reads under 18 ps at FF (or 48 ps at SS) at the
pin nearest its endpoint that has 30 ps of setup to spare; the pad's own
delay was larger than those 30 ps, so the pin lost its margin. In release
1.3 the ECO padded no path, which is why the rule had not shown it.

Fix (26e8235, ``flow/eco.tcl``): a pad whose delay leaves its pin under
the ECO's setup margin (20 ps) is taken back at once, and the pin keeps
its hold. In the next run the ECO took that pad back (setup 0.2 ps with
it), and the sign-off read +21.2 ps setup at SS in func, +43.4 ps hold at
SS and +15.1 ps at FF (``signoff --only slack``).

Clock tree arcs of the models
-----------------------------

The model check compares each model's clock tree arcs, interpolated at the
clock pin's slew, with the block's earliest and latest register latency,
within 0.2 ps (release 1.3: at most 0.19 ps). On the derivative both arcs
of ``clk`` read 0.22 to 0.30 ps over the block at SS, TT and FF. Cause: the
tree builder had left the root buffer ``clkbuf_0_clk`` at (35.4, 14.6) um,
14.7 um from the ``clk`` pin on the south edge (in the block it stands
at the pin). The stub raised the port's load from 2.6 to 3.8 fF and the
pin's slew at SS from 20.1 to 24.1 ps; the block's pin slew falls on a
slew point of the model's tree tables (20 ps), the derivative's between
two (20 and 40 ps), where the table's line departs from the real curve.

Fix (8247ae0, ``flow/cts_tree.tcl``): a root buffer that the builder leaves
more than 8 um (``CLOCK_ROOT_PORT_DISTANCE``) from its clock port moves to
the first row at the port. The block's roots stand within 8 um, so its
layout is unchanged. On the derivative the root moved 14.7 um; the tree
arcs then read at most +0.17 ps (5,400 arcs pass, largest port arc
difference 1.44 ps at FF), clk skew fell to 56.6 ps and insertion to
311.6 ps at SS, and the sign-off read +20.3 ps setup at SS, +44.4 ps hold
at SS and +15.0 ps at FF.

Scan chain fault test
---------------------

``tests/scan/bad_chains.sh`` finds the buffer behind ``scan_out[5]`` by
the port's name on an instance pin. The derivative's netlist names that
net ``net7822`` and writes ``assign scan_out[5] = net7822;``, so the test
stopped before planting its faults. Fix (7f77797): the test follows the
assign. It then failed each of its seven bad copies as it must on the
derivative, and the block's netlist, where the port names the net, takes
the same path as before.

After closure
-------------

``make LEVEL=arosa_ppe_compact checks check_faults row_timing`` on the run
of 8247ae0 passed every own check and every fault test: scan shift, reset
X, clock gates, the held read word, the read through a reset, clock gate
rules, SLVT share (0.70%), utilization (66.65% against the level's start),
floorplan, equivalence, pins (174 chained pairs), the model check, the
models in the plain timer, the row timing (28 links), and each check on its
bad input. The release run repeats all of them from a clean checkout
(``runs/signoff_13_release.rst``).
