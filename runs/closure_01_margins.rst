Timing and power margins of the signed-off block
================================================

Run closure_01 reads the routed block that signoff-3 passed, path class by
path class, so that we know where its margin lies and what it would take to
get more. It is ``make timing_classes`` (``scripts/timing_classes.tcl``, as
committed with this record), run with
``TIMING_SIGNOFF_RUN=build/signoff/full3``, which writes its reports
(``timing_classes_*.rpt``) to ``build/checks/timing_classes``. The script
reads ``final.def``
of flow run main_03 (flow and RTL at 4cdb41f) with the project's LEFs, and
takes everything else from signoff-3 itself: its library lists (SLVT and the
patched SEQ copies included), its extracted SPEF for each corner, the func
SDC with propagated clocks, 5% OCV and the SRAM derate, and its workload
activity. The timer is OpenROAD's, the one the sign-off command runs. The
script stops unless its worst slacks and total power equal signoff-3's, and
they do: setup +14.94 ps at SS, hold +45.53 ps at SS and +15.01 ps at FF,
118.009 mW at TT. Every figure below comes from this run.

Each group of start points (the registers of one unit, the SRAM clock pins
of one kind, one group of input ports) is searched on its own, with the
worst path to every endpoint, so a class is never hidden behind a worse
path of another class at the same endpoint. Units are the instance names of
``rtl/arosa_ppe.sv`` and its submodules. Paths between two clocks count as
crossings, then come ports, SRAM pins, gate enables and scan inputs, and the
rest are register paths within a unit or between two units.

Setup at SS
-----------

==============================  =========  ========  =====  ==============================================
class                           endpoints  worst     cells  largest delays (ps)
                                (< 50 ps)  (ps)
==============================  =========  ========  =====  ==============================================
peak port input ``pk_ready``    66 (66)    14.9      5      AO32x1 40, AND2x6 38, hold buffer BUFx2 28
interpolator                    856 (24)   18.7      22     AO221x1 44, AO22x1 43, AND4x1 41
spectral stage                  5,282      22.5      19     FAx1 67, AND2x2 53, AO211x2 48
                                (281)
peak detector                   855 (40)   23.6      16     AO221x2 52, XOR2x1 49, AO22x1 47
butterfly lanes                 1,366      26.9      15     FAx1 80, FAx1 79, AO331x1 61
                                (39)
apodizer                        634 (3)    36.5      7      FAx1 111, FAx1 110, FAx1 75
between units (spectral stage   467 (4)    47.8      16     BUFx3 48, AO22x1 48, AO331x1 47
to detector)
peak port outputs               65         50.5      2      BUFx2 55, INVx6 20
other units                                79.2      17     register file, OR3x2 45 (crossbar 126.6,
                                                            register port chain on ``cfg_clk`` 8,756)
SRAM inputs (tables, banks,     276,       99.0,     10     5 hold buffers (186 ps) before
peak list)                      1,184, 74  320.0,           ``addr_in`` of the twiddle table
                                           420.8
stream ports in, out            149, 75    117.5,    7      AO22x1 56, BUFx4 47
                                           161.2
clock gate enables              4          142.3     7      NAND2x1 46, AND3x2 44 (apodizer gate)
                                           to 163.7
SRAM clock to output            1,469      402.3     1      SRAM access 239.8
crossings ``cfg_clk`` to        62, 33     508.3,    2      INVx1 65, AO32x1 59 (781.25 ps bound)
``clk``, ``clk`` to                        564.0
``cfg_clk``
reset inputs                    3          529.5     3      INVx2 55, INVx3 55 (781.25 ps bound)
register ports in, out          99, 99     4,768.8,  2      5 ns budgets on the 10 ns ``cfg_clk``
                                           4,651.4
==============================  =========  ========  =====  ==============================================

The worst class is the peak port input, which the specification lists as a
known risk. Its 508 ps budget counts from the late clock arrival of the
reference register (263.6 ps), while the port register captures on its
early arrival (219.8 ps). With the 23 ps uncertainty and the 21.5 ps setup
time, 185 ps of the 273 ps after the budget are left for the input buffer,
the enable fanout to 66 registers and the wires. Hold repair put a 28 ps
buffer (``hold14027``) on this path, and at FF the class has 26.1 ps of
hold slack. To gain margin we would first take that buffer out or shrink
it and check FF hold again, then split the 32-load ``AND2x6`` with a
second input buffer. A register behind ``pk_ready`` is
last, since it changes the port timing that the interface document gives.

Inside the units, the worst paths are the arithmetic (the interpolator's
multiplier accumulator, the spectral products, the detector's threshold
compare, the butterfly adders and the apodizer product). They are 7 to 22
cells deep, mostly LVT, and launch from the gated branches. 387 endpoints
of the units lie within 50 ps, 281 of them in the spectral stage. Repair
stops at the flow's 10 ps setup margin. The cheapest next
step is SLVT on these paths, because the block uses 0.62% SLVT against the
specification's 28%. A pipeline cut in the RTL would come only after that.

The SRAM input class is short of its own setup only because of hold
buffers, which repair stacked in front of the table and bank pins to meet
the SRAM hold time at FF (see below). Clock to output has 400 ps or more,
since every read goes into a register next to the macro. The gate enables
are captured at the gate's own clock pin, 81 to 142 ps into the tree rather
than at about 220 ps, and still keep 142 ps.

Hold at FF and SS
-----------------

===================================  ===========  ========  ========
class                                endpoints    FF (ps)   SS (ps)
                                     (< 25 ps,
                                     FF)
===================================  ===========  ========  ========
SRAM inputs, banks                   1,184 (215)  15.0      96.4
scan chain inputs (SI)               15,348       15.3      46.9
                                     (4,486)
register port inputs ``cfg_*``       99 (59)      15.7      45.5
SRAM inputs, peak list and tables    350 (51)     18.0      103.4
within units (spectral stage worst)  12,824 (43)  18.7      57.2
between units (apodizer to           \(48)        21.0      55.6
crossbar worst)
peak and stream port inputs          215 (0)      26.1      72.4
output ports                         239 (0)      55.0      111.7
clock gate enables                   4 (0)        139.2     275.4
SRAM clock to output                 1,469 (0)    161.7     142.5
===================================  ===========  ========  ========

Hold is tight only at FF. Repair works to a 10 ps margin on the flow's own
parasitics, and the sign-off extraction leaves 15 ps. The bank inputs are
worst, because the typical-only SRAM view asks for a 50 ps hold time at
every corner while a register's clock to output is about 41 ps at FF:

::

                  25.2    2.7  158.4 ^ u_fft_core.g_half[1].u_crossbar.bank_address[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.5   18.1   41.3  199.8 ^ u_fft_core.g_half[1].u_crossbar.bank_address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    0.6    6.6   19.2  218.9 ^ hold9268/Y (BUFx4_ASAP7_75t_R)
       1    5.3   29.1   14.6  233.5 v _101441_/Y (INVx1_ASAP7_75t_R)
                  21.9    0.7  234.2 v u_fft_core.g_half[1].g_bank[0].u_bank.u_ram/addr_in[2] (fakeram_256x64)
                  21.6    5.4  184.1 ^ u_fft_core.g_half[1].g_bank[0].u_bank.u_ram/clk (fakeram_256x64)
                          8.0  192.1   clock uncertainty
                        -22.9  169.2   clock reconvergence pessimism
                         50.0  219.2   library hold time
                                15.0   slack (MET)

The scan inputs are the largest group near the margin. Chains are stitched
by location before the clock tree exists, so neighbours in a chain can sit
on different leaves, and a ``QN`` to ``SI`` hop has no logic to absorb the
skew. The func mode times them because the scan flop's hold check does not
depend on ``scan_en``, and they matter in shift. If more hold margin were
needed, we would first get an FF view of the SRAMs, then hang the SRAM clock
pins on leaves 20 to 30 ps earlier, which the SRAM input setup (99 ps and
more) and clock to output (400 ps) can pay for. For the scan inputs the
next step would be restitching each chain in clock leaf order after the
tree. The register port inputs have a minimum input delay of 0 with the
capture registers 128 ps down the ``cfg_clk`` tree, and a minimum delay
from the neighbour, if the interface could give one, would cover them.

Hold buffers
------------

Repair named its buffers ``holdN`` (flow/route.tcl and flow/cts.tcl, hold
repair at both corners). The flow's padding step (``hold_pad``, in
flow/corners.tcl) added none in any call. The block holds 7,626 of them,
4,082 ``BUFx2_ASAP7_75t_R`` and 3,544 ``BUFx4_ASAP7_75t_R``, with
659.3 um2. That is 7.8% of the 98,356 placed cells and 4.5% of the cell
area, and they draw 0.33 mW on the workload. Each buffer is counted for the
pin that it finally drives, through any other buffer.

=====================================  ======  ========  ====================================
pin served                             count   um2       where
=====================================  ======  ========  ====================================
SRAM inputs                            3,736   333.9     east channel 1,751, west channel
                                                         1,531, north band 454
scan inputs (SI)                       2,972   249.8     east channel 1,215, north band 1,364,
                                                         west channel 393
register data inputs (D)               570     45.1      north band 282, channels 288
pins of more than one kind, logic      348     30.4      mostly north band
all                                    7,626   659.3     3,063 (269.9 um2) within 5 um of an
                                                         SRAM signal pin
=====================================  ======  ========  ====================================

By unit, the banks (3,291), spectral stage (942), crossbar (911), tables
(577), lanes (424), stream port (360), register file (324) and peak list
(313) take nearly all of them. The channels hold 5,264, the east one 3,114
of them, and 3,282 of those serve the bank pins that face the lanes.

Power on the workload
---------------------

=============================  =======  ==============  =============
group                          cells    signoff-3 (mW)  gates open
                                                        (mW)
=============================  =======  ==============  =============
clock network (tree, gates)    610      5.84            13.47
registers                      15,364   10.51           24.39
logic (hold buffers 0.33)      82,382   3.19            3.19
SRAMs                          19       98.47           98.47
total                                   118.01          139.53
=============================  =======  ==============  =============

The activity is signoff-3's own, from its workload run of the final
netlist (test ``workload``, 237.6 us), read as it stands from
``build/signoff/full3/activity/activity.tcl``. For the second column every
pin below each gate, from ``GCLK`` through the tree buffers to the register
clock pins, gets the activity of the gate's ``CLK`` pin (the free clock),
and those 9,918 instances are evaluated again. Data activity stays as
recorded. On that reading the four gates remove 21.5 mW, which is 15.4% of
the total with the gates open and 52% of the standard cells' power. Behind
the spectral gate (spectral stage and detector, 6,282 registers) it is
14.5 mW, behind the lane gate 3.5 mW, and about 1.9 and 1.6 mW behind the
interpolator and apodizer gates.

The gates are open 2.3% (interpolator) to 16.3% (lanes) of this run, which
spends its first 184.4 us loading the tables through the register port.
If the gates stay shut during that load, the lane gate is open about three
quarters of the time while sub-bands stream, so a steady stream saves less
than this. An ungated design would also need load enables on these
registers, whose power is not counted here.
The SRAMs are 83% of the total, and that figure is an estimate twice over.
It is the Liberty power of the typical-only views (1.345 pJ on every clock
edge, whether or not ``ce_in`` is asserted) plus the 1.5 and 2.5 mW per
macro that the limits add. So it does not follow the activity at all.

Estimates and what was not run
------------------------------

* Every SRAM class rests on the typical-only views. Clock to output is
  their 218 ps with the SDC's derate (239.8 ps late, 196.2 ps early), and
  their 50 ps setup and hold times are used as they stand at every corner,
  because the derate covers cell delays only. The FF hold of the bank
  inputs (15.0 ps, the block's worst) and the SRAM power are estimates.
  An FF view would also read the SRAMs faster than 196.2 ps, so the hold
  slack after them (161.7 ps at FF) is optimistic.
* The unit clock gates are ``ICGx1`` in the RTL, but repair resized them in
  the routed block to ``ICGx8DC`` (apodizer and interpolator), ``ICGx3``
  (spectral) and ``ICGx2`` (lanes).
* Only the func mode was read, at SS and FF for timing and at TT for power.
  The shift mode and TT timing were not read here (signoff-3 has them).
* A hold buffer's region is that of its centre. The channels are the rows
  between the bank columns below the north band, which starts at 173.76 um.
* Glitch power is not counted, because the activity comes from a run
  without cell delays.
* The script's check against signoff-3 was seen to fail once. With the
  flow's own parasitics (``build/arosa_ppe/final.spef``) in place of the
  sign-off extraction, FF hold read 15.54 ps against 15.01 ps, and the
  target stopped.
