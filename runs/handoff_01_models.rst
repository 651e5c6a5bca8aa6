Hand-off models of release 1.2: the ``scan_en`` arcs and the plain timer
=========================================================================

Release 1.2 (signoff-10) failed its own model check on one port: the
Liberty models' setup arcs of ``scan_en`` to ``clk`` read 52.7 to 88.4 ps
over the routed block's own timing at SS, TT and FF (limit 10 ps), while
every other arc was within 0.7 ps. The plain timer (OpenSTA) also stopped
with a segmentation fault while timing a wrapper of the SS model, so most
ports had never been timed from the models outside the flow's timer. This
record works the worst ``scan_en`` endpoint by hand, names the cause of
both faults, and gives the model check before and after the fix.

All figures come from the routed block of release 1.2 (the final DEF,
netlist and GDS of signoff-10, copied into the working build), the hand-off
SPEF, and probe
sessions of the flow's timer in the working checkout (``build/exp/m13``,
not committed) unless a line names another run.

The worst ``scan_en`` endpoint at SS
-------------------------------------

The model check times ``scan_en`` in the shift mode with the enable free
(run ``SS_enable``), with the specification's driver on the port, the
clock as built and the hand-off SPEF. Its block side reads the port's
setup requirement as the capture edge less the port's required time on
the worst path: 1600.24 ps (fall). The path, from the flow's timer with
the full clock expansion (report lines shortened to delay, time and pin)::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: clockgate$_297 (rising clock gating-check end-point clocked by clk)
       0.00    0.00   clock clk (rise edge)
       5.51    5.51 ^ clk (in)
       ...
       4.58  104.34 ^ u_back_end.u_spectral_gate.u_icg/CLK (ICGx3_ASAP7_75t_R)
      33.80  138.14 ^ u_back_end.u_spectral_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
       ...
       1.17  291.01 ^ u_back_end.u_spectral.u_odd_ir.product[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    2500.00 2791.01 v input external delay
       8.74 2799.75 v scan_en (in)
       ... 20 buffers of the scan_en tree ...
       3.05 4508.42 v clockgate$_297/SE (ICGx2_ASAP7_75t_R)
            4508.42   data arrival time
    10000.00 10000.00  clock clk (rise edge)
       ...
      28.40 10118.55 ^ u_back_end.u_spectral_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
       ...
       2.23 10193.24 ^ clockgate$_297/CLK (ICGx2_ASAP7_75t_R)
     -23.00 10170.24   clock uncertainty
       0.00 10170.24   clock reconvergence pessimism
     -61.80 10108.43   library setup time
            10108.43   data required time
            5600.01   slack (MET)

The input delay counts from the budget's reference register
(``u_odd_ir.product[19]``, 291.01 ps), and the port's own arrival is
2799.75 ps, after the driver. Worked by hand:

=====================================  ==========
term                                   ps
=====================================  ==========
inside the block, port to ``SE``       1708.67
clock at the gate's ``CLK``, early      -193.24
library setup of ``ICGx2`` ``SE``        +61.80
setup uncertainty                        +23.00
reconvergence pessimism                   0.00
port requirement                       1600.23
=====================================  ==========

That is the block's true requirement on ``scan_en``: the late path to
the latest-checked end, against that end's own early clock, with the
constraints' derates (the late path at 1.05, the capture clock at 0.95).
``clockgate$_297`` is an inferred clock gate behind the spectral unit gate,
so its clock pin sits two gates deep, 100 ps ahead of the registers it
clocks. The ``set_clock_gating_check -setup 20`` of the constraints does
not reach a library clock gate's own setup check: with it at 0, 20 or
50 ps the end keeps 61.80 ps (fall) and 83.55 ps (rise).

The model writer, in the functional constraints without drivers, finds
the same end: its first model's arc is 1576.03 ps (fall, at zero input
slew) = 1699.71 (inside, no driver) - 185.49 (clock at the gate) + 61.80,
and the model check's model side reads it, with the driver's slew and the
uncertainty, as 1600.36 ps, 0.12 ps over the block.

The arc that release 1.2 delivered was not that one. ``scan_en`` is
bounded toward ``cfg_clk`` by ``set_max_delay -ignore_clock_latency``, so
its pin was taken from a second model written with the registers that end
bounded paths at zero latency (flow/handoff_liberty.tcl), and the whole pin
group came from there. That second model had all 278 such registers at
zero latency, ``cfg_rst_n``'s and ``rst_n``'s among them, and two of those
are ``clk`` synchronizer first stages. ``scan_en`` also reaches their scan
enable, so in that model its worst ``clk`` end became
``u_cfg_cdc.u_cfg_active_sync.stage1`` without its clock latency:

===========================================  =========  =========
``u_cfg_cdc.u_cfg_active_sync.stage1/SE``    block      model 1.2
===========================================  =========  =========
inside the block (fall)                      1595.33    1586.37
clock at ``CLK``                             -236.89       0.00
library setup (``SDFHx2``)                    +73.99     +73.99
arc / requirement                            1455.43    1660.36
rank among the block's 15,452 ``clk`` ends   214        1
===========================================  =========  =========

The model check read that arc as 1688.68 ps at SS against the block's
1600.24, +88.44 ps; at TT +80.91 and at FF +77.92 ps (fall; the rise
arcs +52.72, +58.88 and +61.29 ps). So the model writer was right and the check's block side
was right; the script that spliced the bounded model's pin into the first
model was wrong. The two tries of release 1.2 (explicit latencies on the
nested gates' clock pins, and OpenROAD's model writer) did not address
this cause.

The fix (924dc17)
-----------------

Each port bounded without clock latency now gets its own second model, in
which only the registers that end that port's bounded paths sit at zero
latency, and only that port's arcs toward the bounded clocks come from it
(timing groups matched by ``related_pin``). Its arcs toward other clocks
stay those of the first model. The passes are ``cfg_rst_n`` (toward
``clk`` and ``cfg_clk``, one register each), ``rst_n`` (``clk``, one) and
``scan_en`` (``cfg_clk``, 276). The 10 ps limit and the compare are
unchanged; no arc is left out.

Model check, worst difference per port class (model less block, ps),
release 1.2 (signoff-10) and after the fix (working checkout on the same
routed block, ``make check_models``):

=============  ==============  ==============  ==============
ports          SS 1.2 / now    TT 1.2 / now    FF 1.2 / now
=============  ==============  ==============  ==============
``sb_in_*``    +0.59 / +0.59   +0.45 / +0.45   +0.37 / +0.37
``sb_out_*``   +0.62 / +0.62   +0.38 / +0.38   +0.36 / +0.36
``cfg_in_*``   +0.61 / +0.61   +0.47 / +0.47   +0.40 / +0.40
``cfg_out_*``  +0.66 / +0.66   +0.47 / +0.47   +0.43 / +0.43
``pk_*``       +0.54 / +0.54   +0.47 / +0.47   +0.34 / +0.34
resets         +0.22 / +0.22   +0.30 / +0.30   -0.15 / -0.15
``scan_in``    +0.16 / +0.16   +0.12 / +0.12   +0.11 / +0.11
``scan_out``   -0.64 / -0.64   +0.58 / +0.58   +0.33 / +0.33
``scan_en``    +88.44 / +0.26  +80.91 / +0.21  +77.92 / +0.16
clock tree     +0.19 / +0.19   +0.16 / +0.16   +0.15 / +0.15
=============  ==============  ==============  ==============

``scan_en`` setup to ``clk`` now reads 1600.36 against 1600.24 ps at SS
(fall), 1103.28 against 1103.19 at TT (fall) and 817.15 against 817.22 at
FF (rise), the worst edge at each corner. The
check passes at all three corners: 5,400 arcs, largest difference
0.66 ps (``cfg_out_we`` clock-to-out at SS).

The clock tree arcs were judged against the 10 ps port limit only. The
check now holds them to 0.2 ps of the block's register latencies (e23f5f7),
which the integration notes have always claimed; they are within
0.19 ps. ``check_models_fault`` moves the SS setup arc of ``sb_in_valid``
by 20 ps (the check fails there alone, +19.88 ps) and then the latest
clock tree arc of ``clk`` by 0.5 ps (it fails there alone, +0.68 ps).

The plain timer's stop
----------------------

Releases 1.1 and 1.2 noted that the plain timer stopped with a
segmentation fault while timing a wrapper of the SS model, from
``pk_ready`` on. Under a debugger the fault lies inside a command called
straight from Tcl. Alone, ``pk_ready`` timed without fault; in the model
check's order it stopped every time. The model check gathered an input's
path ends toward both clocks and read them after the second search. The
plain timer frees a search's path ends at the next search, so the ends
toward ``clk`` were freed by the search toward ``cfg_clk``.
``pk_ready`` is the first port, in name order, with no path to
``cfg_clk``, and at that point the freed memory had been reused. The
smallest case, on the SS model's wrapper with the functional constraints,
stops at its last line every time (three of three runs)::

    set ends [find_timing_paths -rise_from [get_ports pk_ready] -to [get_clocks clk] -path_delay min_max]
    set other [find_timing_paths -rise_from [get_ports pk_ready] -to [get_clocks cfg_clk] -path_delay min_max]
    foreach end $ends { puts [$end slack] }

Neither the model nor the timer is at fault: the script read freed
objects. The flow's timer keeps them, which is why the block side and the
model side there never stopped. scripts/model_check.tcl now reads each
search's ends before the next one starts (ccb709a); the flow's timer gives
the same figures as before (5,400 arcs, largest difference 0.66 ps).

Models in the plain timer
-------------------------

``make handoff`` now runs the model side of the model check in the plain
timer for each corner's model in func, shift and shift with the scan
enable free, and fails on a crash, a model that does not read, or a port
that no mode times (``model_timing``, scripts/model_timing.py). Working
checkout, same routed block:

======  ==================  ==================  ==================  ===============
corner  func                shift               enable              ports timed
======  ==================  ==================  ==================  ===============
SS      1,666 arcs, 418     1,794 arcs, 450     1,800 arcs, 451     451 of 451
TT      1,666 arcs, 418     1,794 arcs, 450     1,800 arcs, 451     451 of 451
FF      1,666 arcs, 418     1,794 arcs, 450     1,800 arcs, 451     451 of 451
======  ==================  ==================  ==================  ===============

No run stopped. The functional mode cuts the 32 scan ports and holds
``scan_en`` at 0, and the shift mode holds ``scan_en`` at 1, so those are
timed in the other modes. ``model_timing_fault`` takes the arcs of
``sb_in_valid`` out of a copy of the SS model, and the step fails on that
port alone.

The plain timer's figures are also set against the block's (not judged).
They differ by up to 26.2 ps at SS on ``pk_ready`` and 16.5 ps on
``rst_n``'s bound. Both are the input driver, not the model: the
constraints put 12 fF on every ``pk_*`` port, ``pk_ready`` included,
which the flow's timer leaves off an input and the plain timer counts
(with that load taken off, the two timers agree within 2.7 ps on
``pk_ready``). For ``rst_n``, the two timers start the path on different
sides of the driver: the slacks agree to 0.01 ps.

What was not run or is left open
--------------------------------

* The minimum period and pulse width arcs of the models are not compared
  with the block, as before.
* The 12 fF on ``pk_ready``: the specification gives the peak load for the
  outputs, and the constraints' ``pk_*`` also loads the input. The block
  was signed off that way, which only makes ``pk_ready``'s input slower
  than the specification asks; it is left as it is in this release.
