Hold and scan recovery on the released outline
==============================================

Release 1.0 held its hold slack with 7,626 hold buffers (659.3 um2, 4.5%
of the cell area), and the run record Timing and power margins of the
signed-off block gave their causes. The bank, table and peak-list SRAMs hung
on register leaves, so each SRAM input met a 50 ps hold time (typical-only
view, used at every corner) with a register's clock to output of about
41 ps at FF, and 3,736 buffers stood in front of SRAM inputs. The chains
were stitched by location before the clock tree existed, so a ``QN`` to
``SI`` hop often joined two leaves with nothing to absorb the skew, and
2,972 buffers stood in front of scan inputs. This record covers the runs
that moved those causes, with the RTL at its freeze (4cdb41f), the outline,
pins and limits unchanged.

The flow gained three pieces, all in the clock tree stage, which is now
three saved stages (``6_1_tree``, ``6_2_scan``, ``6_cts``), and one in the
routing stage:

* SRAM clock taps (``flow/cts_tree.tcl``). After the tree is built, each
  SRAM clock pin gets a tap of two SLVT buffers, a ``BUFx4f`` beside the
  tap net's load nearest the SRAM and a ``BUFx12f`` at the clock pin. The
  tap climbs the SRAM's own branch one tree buffer at a time while the
  SRAM's worst input hold at FF is short of 25 ps, and a step is undone
  when it costs the SRAM's input setup or read path hold their floors, adds
  more than 3 ps to a tree net at SS, or clocks the SRAM more than 45 ps
  ahead of the latest register at SS.
* Scan restitch (``flow/scan_restitch.tcl``). Once the tree stands, every
  chain is stitched again in the order of the clock leaves. The flops of a
  leaf follow each other, and the next leaf is the nearest of those within
  5 ps (at FF) of the latest leaf left, so a hop between leaves captures at
  most 5 ps after it launches. Chains keep their ports, clocks and lengths.
* Repair on the built tree (``flow/cts.tcl``) adds a design repair for the
  new hops.
* A setup ECO on the routed block (``flow/eco.tcl``, stage ``7_2_eco``),
  timed with OpenROAD's extraction and constraints as the sign-off reads
  them. A hold buffer on a path under 20 ps of setup takes the buffer cell
  that leaves most setup while the hold through it at FF stays at 20 ps or
  more, and cells are then sized for 20 ps of setup.

Trials
------

Each trial is a flow run from synthesis on the frozen outline, judged on the
flow's own extraction (``8_final`` reports) and the clock check. The scripts
of trials A to H were working versions that were not committed; trial I is
commit a961c20 and trial J commit d27fdfe. Trial J's setup and hold are the
sign-off's (run quick2), since its flow reports read the port budgets from
other reference registers. Hold buffers are counted as the margins record counts them
(names ``holdN``, by the pin that each finally drives).

=====  =========================================  ======  =======  =======  ======  ======================
trial  change from the one before                 hold    setup    hold FF  skew    verdict
                                                  buf.    SS (ps)  (ps)     (ps)
=====  =========================================  ======  =======  =======  ======  ======================
1.0    release 1.0 (flow run main_04)             7,626   12.9     15.5     35.7    released
A      one tap buffer at the SRAM, on any net of  2,174   7.3      15.8     not     trunk overloaded
       its branch until hold reaches 25 ps,                                  read
       restitch
B      A, with at most 3 ps (B1) or 6 ps (B2)     4,048   10.9     11.0     not     taps stay low
       of added delay on the tree                 3,579   21.7     14.2     read
C      two-buffer taps, the first beside the      2,585   11.1     15.8     99.9    skew over 60 ps
       nearest load, 3 ps (C1) or 5 ps (C2) a     1,805   0.6      10.6     120.4
       net
D      C, SRAM at most 45 ps ahead of the latest  3,262   15.0     15.7     50.8    sign-off setup 14.2 ps
       register
E      D without hold repair in the tree stage    3,235   8.1      14.1     not     no gain
                                                                            read
F      D with a setup margin of 20 ps (F1) or     not     0.7      13.7     not     setup lost
       15 ps (F2) in every repair                 read    2.0      14.8     read
G      D with SLVT logic cells allowed in repair  not     2.3      16.1     49.4    setup lost
                                                  read
H      D with hold repair kept 10 ps off setup    not     8.9      15.8     not     setup lost
                                                  read                      read
I      D with setup sizing at a 20 ps margin on   3,262   20.2     15.7     50.8    sign-off setup 14.3 ps
       the extracted routes                                                         (signoff-6)
J      D with the setup ECO on the routed block   3,262   18.8     15.4     50.8    kept, commit d27fdfe
=====  =========================================  ======  =======  =======  ======  ======================

Trial A showed the size of the prize and its cost. Its taps reached two to
three levels up the tree and left only 480 buffers at SRAM inputs, but they
hung a 25 fF SRAM clock pin load and its wire on trunk nets. One trunk net
(``clknet_2_0_0_clk``) then carried 16 loads and 110 fF, with a 92 ps
slew, and the south of the tree came about 50 ps late. Register data pins
took 1,480 hold buffers for that skew, and setup dropped to 7.3 ps.

Trial B guarded the trunk, but a tap buffer at the SRAM still hangs a long
wire on the tap net, so most SRAMs stayed one level up and 2,400 to 3,100
buffers stayed at SRAM inputs. Trial C split the tap: the first buffer
stands beside a load of the tap net, so the net gains one small input and
no wire, and the long wire hangs from the tap. The taps then climbed two
to four levels. The clock check, which counts the SRAM clock pins in the
skew, failed at 99.9 ps: the twiddle table was clocked 100 ps ahead of the
latest register. Trial D bounds that lead, and the tree's own skew limit
becomes the bound of the SRAM taps. The 19 taps stand two levels (17) or
three levels (2) above the leaves, and the hold into the SRAMs before repair
rises from -30 to -41 ps to -8.5 to +7.6 ps (report ``6_1_sram_taps.rpt``).

A sign-off of trial D (``--only slack,clocks,electrical``, run quick1)
passed all three groups but read setup at SS as 14.2 ps, short of release
1.0's 14.9 ps. The worst path is the ``pk_ready`` input, where the flow read
15.0 ps. Its 66 capture registers need hold delay at FF and the port's
budget leaves little setup at SS, and hold repair puts a buffer on the path
(``hold12956``, 18.8 ps at SS). Trials E to H tried to keep that from
costing setup. Removing the tree stage's hold repair moved the buffers to
the routing stage, and larger setup margins, SLVT logic and a setup guard on
hold repair each ended with a hold buffer on the same path and less setup.
Trial I left the hold repair as it was and sized cells for setup on the
extracted routes before the last hold repair. The flow then read the block
at 20.2 ps and the ``pk_ready`` class at 20.7 ps, but the record run of that
commit (signoff-6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of f1c930f) read 14.3 ps on the same, unchanged path. It passed
every check (SIGNOFF PASS, 28 passed) and missed only this target of the
job. The flow's timer resolves the port budgets to another reference
register near the mean clock arrival (an interpolator register at 258 ps,
where the sign-off takes a spectral stage register at 270 ps), and its
extraction leaves the cut resistances out, so it saw no setup to repair
there.

Trial J moves the sizing into an ECO stage on the routed block that reads
what the sign-off reads: OpenROAD extracts the routed DEF with cut
resistances and writes the functional constraints at SS with the sign-off's
reference registers (the hand-off scripts), and the ECO times the block with
both. It found one hold buffer on a path under 20 ps of setup, the one
before the 32-load ``AND2x6`` of ``pk_ready``, and changed it from a
``BUFx6f`` LVT to a ``BUFx3`` SLVT (report ``7_eco_hold_buffers.rpt``):

::

  buffer     was                 now                 setup_was setup_now  hold_was  hold_now
  hold12956  BUFx6f_ASAP7_75t_L  BUFx3_ASAP7_75t_SL       13.8      17.1      26.3      25.3

The hold through it at FF drops by 1 ps and setup gains 3.3 ps. Sizing then
resized two cells. The sign-off (quick2, ``--only slack``) reads setup at
SS of 18.8 ps and hold at FF of 15.4 ps, set by the register port input
``cfg_in_wdata[11]`` as in signoff-6.

Scan chains
-----------

The restitch keeps the lengths of release 1.0 (1,006 or 1,007 flops on
``clk``, 269 on ``cfg_clk``). A chain on ``clk`` passes through 32 to 37
leaves. Of its 31 to 36 hops between leaves, 12 to 21 capture later than
they launch, by at most 4.7 ps of mean leaf arrival at FF (report
``6_2_scan_chains.rpt``). The hops add up to 1.4 to 2.3 mm a chain, and the
restitch removed 170 buffers that the placement's repair had put on the
old hops.

Register data pins
------------------

The register data (D) class kept its size, 577 buffers against 570, and
mixed pins fell from 343 to 153. Its 459 endpoints with one buffer and 59
with two were read on the final layout of trial J, path by path from the
worst hold path into each buffered D pin at FF:

=============================================  =========  ==========================================
launch and capture                             endpoints  cause
=============================================  =========  ==========================================
lanes to crossbar                              179        the lane registers, behind the lane gate,
                                                          are clocked up to about 30 ps (FF) before
                                                          the free crossbar leaves that capture
                                                          them, over paths one inverter long
stream and register port inputs to their       158        a minimum input delay of 0 ps at the
port registers                                            mean clock arrival, 8 ps of hold
                                                          uncertainty and the flop's hold time
detector to peak list                          52         skew between the north band leaves
apodizer and crossbar to lanes and crossbar    64         skew between the gated and free branches
others                                         65         spectral stage, sequencer, register file
=============================================  =========  ==========================================

The port class is the interface's and is met at the port as the
specification budgets it. Its worst endpoint, ``cfg_in_wdata[11]``, now
sets the block's hold at FF (15.4 ps). The lane class would need the lane
registers, or the crossbar registers that capture them, moved to other
leaves, which shifts the same skew onto the lanes' inputs from the crossbar
and the crossbar's writes into the banks. It was not tried in this job,
whose target is met without it.

Record run and release 1.0 against it
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of d27fdfe
(signoff-7, 51 min) ended in SIGNOFF PASS (28 passed, six not applicable)
and wrote ``runs/signoff.csv``. Every own check passed in the same run, and
so did the hand-off views, the pin and model checks and ``check_faults``.
The table reads release 1.0 from signoff-5 and release 1.1 from signoff-7,
each through ``make timing_classes`` on the run's own folder, and the clock
check and flow reports of the same runs. The margins record's classes are
kept: SRAM inputs, scan inputs, register data pins and mixed pins, and the
channels between the bank columns below the north band.

=====================================  ==============  ==============
figure                                 release 1.0     release 1.1
                                       (signoff-5)     (signoff-7)
=====================================  ==============  ==============
hold buffers, count and um2            7,626, 659.3    3,262, 266.1
  at SRAM inputs                       3,736, 333.9    2,355, 191.4
  at scan inputs (SI)                  2,972, 249.8    175, 15.1
  at register data pins (D)            570, 45.1       577, 45.9
  at pins of more than one kind        343, 30.0       153, 13.5
  in the west channel                  2,150, 186.9    1,422, 115.2
  in the east channel                  3,114, 272.0    1,147, 95.1
  in the north band and pin strips     2,362, 200.4    693, 55.9
setup at SS, ``func``, worst (ps)      +14.9           +18.8
  peak port input ``pk_ready``         +14.9           +18.8
  spectral stage, detector             +22.5, +23.6    +21.5, +24.4
  interpolator, lanes, apodizer        +18.7, +26.9,   +32.3, +30.3,
                                       +36.5           +37.5
  SRAM bank inputs, table inputs       +320.0, +99.0   +392.4, +159.3
  SRAM clock to output (tables)        +402.3          +419.7
setup at SS, ``shift``                 +508.3          +496.1
hold at FF, worst (ps)                 +15.0           +15.4
  SRAM bank inputs                     +15.0           +19.7
  scan inputs (SI)                     +15.3           +15.5
  register port inputs ``cfg_*``       +15.7           +15.4
  SRAM table inputs                    +20.7           +18.5
hold at SS, worst (ps)                 +45.5           +47.1
clock insertion, skew at SS (ps)       284.9, 35.7     294.2, 50.8
clock tree cells (buffers and gates)   610             648
scan chains, flops                     1,006 or 1,007  1,006 or 1,007
                                       and 269         and 269
placed cells (SLVT share check)        98,356          94,026
cell area (um2, sign-off)              14,526.1        14,171.6
leakage of the cells at TT (mW)        0.085           0.087
workload power at TT (mW)              118.0           118.2
=====================================  ==============  ==============

The SRAM input class keeps 2,355 buffers, because the skew limit stops the
taps about one tree level short of what the 50 ps hold time asks. Its worst
hold at FF is now the table inputs at 18.5 ps, and the bank inputs rose
from 15.0 to 19.7 ps. The scan inputs kept their worst hold (15.5 ps) with
6% of the buffers. The clock network grew by the 38 tap buffers and draws
0.33 mW more, while the hold buffers draw 0.16 mW instead of 0.33. The SRAM
figures rest on the typical-only views, so every SRAM row is an estimate.

What failed or was not run
--------------------------

* signoff-6, the record run of trial I (f1c930f), passed but missed this
  job's setup target (14.3 against 14.9 ps). Its record was replaced by
  signoff-7's.
* The flow's final reports (``8_final``) time the port budgets from the
  flow's own reference registers, and read ``pk_ready`` hold at FF as
  14.3 ps on trial J, where the sign-off reads 24.3 ps. Only the sign-off's
  figures are used for the targets.
* The SRAM views are typical only. No FF view of the SRAMs was available to
  check the taps' hold figures.
* Trials A to H ran uncommitted versions of the flow scripts. Their figures
  are the flow's own and were not judged by the sign-off, except trial D
  (run quick1: setup 14.2, hold 15.4 ps, clocks and electrical pass).
* The plain OpenSTA timer (3.1.0) still stops with a segmentation fault
  while timing a wrapper of the release 1.1 SS model in the ``func`` mode,
  as it did for release 1.0.
