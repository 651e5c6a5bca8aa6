Hand-off models of release 1.5: scan inputs whose chain starts at a spare flop
==============================================================================

The first release run of release 1.5 (signoff-20 for ``arosa_ppe_compact``,
signoff-22 for ``arosa_ppe``, both on the clean clone of 35a201f) failed
the block's own model check on one arc: the SS Liberty model's setup of
``scan_in[7]`` in shift, falling data, read 10.79 ps over the routed
block's own timing (limit 10 ps). Every other arc of the model check
passed, but the scan inputs' setup arcs had grown on both levels from
below 1 ps in release 1.4 to several picoseconds. This record names the
cause, gives the fix and the model check before and after it.

Figures come from the release layouts of 35a201f (the final database and
the hand-off SPEF of signoff-20 and signoff-22) and from probe sessions of
the flow's timer on them (``build/exp/mc``, not committed), unless a line
names another run. The layouts are unchanged by the fix: the working
build and the clean clone hold the same final DEF, netlist, database and
GDS, byte for byte.

Which arcs moved
----------------

Release 1.5 put two spare scan flops into each spare cluster and the
scan stitch placed them in the chains by location, so some chains now
start at a spare flop. The scan inputs whose model arcs parted from the
block are exactly those:

=============  ==============================  ==========================
level          chain: first flop               setup difference at SS
                                               (model less block, fall)
=============  ==============================  ==========================
``arosa_ppe``  2: ``spare_west_04_sdfhx1_0``   +8.56 ps
``arosa_ppe``  4: ``spare_west_04_sdfhx1_1``   +7.53 ps
``arosa_ppe``  7: ``spare_north_59_sdfhx1_0``  +10.79 ps (over the limit)
``arosa_ppe``  12: ``spare_east_01_sdfhx1_1``  +9.09 ps
``arosa_ppe``  the other 12 chains             -0.12 to +0.04 ps
derivative     9: ``spare_east_05_sdfhx1_0``   +7.80 ps
=============  ==============================  ==========================

The rising arcs of the same inputs moved by up to 2.95 ps and their hold
arcs by up to 1.64 ps, in the same direction (the model stricter than the
block).

Cause
-----

The path from ``scan_in[7]`` is the same in both sessions: the port's
input buffer, two repair buffers and 49 ps of slew at the spare flop's
``SI``, and the same clock tree to its ``CLK``; the block's arrivals
include the clock and data ports' drivers, which the writer leaves out
and the model check puts on both of its sides (SS, propagated, in ps,
report lines shortened)::

    block, shift constraints (scan_en held at 1)
      2993.53   data arrival at spare_north_59_sdfhx1_0/SI
       239.70   clock arrival at CLK (after the 10000 ps edge)
       -23.00   clock uncertainty
       -17.03   library setup time
    model writer's session (functional constraints, scan_en free)
      2975.89   data arrival at spare_north_59_sdfhx1_0/SI  (port at 0 slew)
       231.40   clock arrival at CLK (after the 781.25 ps edge)
       -23.00   clock uncertainty
       -27.94   library setup time

Only the library setup time differs, by 10.91 ps. The kit's ``SDFHx1``
holds three setup checks on ``SI``: one when ``D * SE``, one when
``!D * SE``, and one without a condition. A spare flop's ``D`` is tied low
through its cluster's tie cell. With ``scan_en`` held at 1, the state of
the flop is known (``!D * SE`` is true), and the timer uses that check
alone: 17.03 ps. With ``scan_en`` free, no condition is known to hold, and
the timer keeps the unconditional check as well, the largest: 27.94 ps.
The probe timed the same path in the writer's session three times: the
slack was -2014.18 ps with the enable free, -2003.27 ps with it held at 1
(10.91 ps better) and -2014.18 ps with it held at 0. On a flop whose
``D`` is a signal, neither conditional check is known to hold in either
mode, so both sessions take the same set of checks: the twelve chains
that start at a functional flop agreed within 0.17 ps on every arc.

The model writer ran with ``scan_en`` free, so that one model holds the
functional and the scan checks of every scan flop. But a scan input is
timed only in the shift mode, where the enable is 1, and that is the
mode in which the model check judges it (and in which a chip times its
scan inputs). The free enable made those arcs as strict as a flop whose
state is unknown.

Fix
---

``flow/handoff_liberty.tcl`` (commit 07c04f5) writes, after the model and
the bounded ports' second models, one more model with ``scan_en`` held at
1, and takes every timing group of each scan input from it (16 inputs
on each level); every other pin stays as written with the enable free.
The template merge that the bounded ports used became one procedure
that both use; it fails the view if the shift model lacks a group toward
a clock that the first model has for that pin. The model check, its
limit and its compare are unchanged.

Model check before and after
----------------------------

Largest difference over all 1,800 arcs of each corner (model less block):

================  ==========================  ===========================
level and corner  before (signoff-22, -20)    after (working build,
                                              same layout)
================  ==========================  ===========================
arosa_ppe SS      +10.79 ps (``scan_in[7]``   +1.40 ps (``scan_en``
                  setup, fail)                hold, enable)
arosa_ppe TT      +6.56 ps (``scan_in[12]``)  +0.78 ps (``scan_en`` hold)
arosa_ppe FF      +6.62 ps (``scan_in[4]``)   +1.21 ps (``scan_en`` hold)
compact SS        +7.80 ps (``scan_in[9]``)   -0.66 ps (``scan_out[5]``)
compact TT        +6.35 ps (``scan_in[9]``)   +0.55 ps
                                              (``cfg_out_wdata[4]``)
compact FF        +6.55 ps (``scan_in[9]``)   -0.62 ps (``scan_in[15]``)
================  ==========================  ===========================

After the fix the scan inputs of ``arosa_ppe`` are within 0.17 ps at SS
(``scan_in[7]`` setup fall: model -5.78, block -5.66 ps). Both levels pass
5,400 of 5,400 arcs; ``check_models_fault``, ``model_timing`` and
``model_timing_fault`` pass on the block. The release run signoff-23
(``runs/signoff_23_release.rst``) rebuilt the views from a clean clone of
4f3f2f0: its models of both levels at SS, TT and FF are byte for byte the
working build's,
and its model check reads the same largest differences at every corner on
both levels.

Not done
--------

* The ``scan_en`` hold arcs (enable mode) are now the largest difference
  on the block: 1.40 ps at SS, unchanged by the fix (the same in
  signoff-22), against 0.14 ps on the derivative. The cause was not
  worked; it is under the limit by 8.6 ps. A spare flop's ``SE`` check may
  depend on its tied ``D`` in the same way.
* The model carries one value for each scan input, that of the shift
  mode. Timed with ``scan_en`` free rather than held at 1, the block
  itself would show up to 10.91 ps less setup margin on the four
  spare-headed chains of ``arosa_ppe`` than the model does.
