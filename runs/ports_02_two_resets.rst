Releases 1.7 and 1.8: a part 3 table write through two rst_n pulses
=====================================================================

One defect at the register port of release 1.6 (both lane counts, both
levels) was mended in the RTL, its test added to ``make check_read_reset``,
and both levels were laid out anew; the first layout missed the block's
whole-run power target, and a flow change to the clock gates' cells
mended that. This record gives the cause, the mend, the test before and
after, and the working-build runs that led to the release run. Figures
name their run; "the working build" is the build folder of the session,
laid out from the commits named, and "--only slack,power" a run of the
sign-off command's slack and power checks alone on it.

Part 3 write requested before two pulses
----------------------------------------

Cause. ``ppe_regfile`` kept the staging parts through one ``clk`` reset
under a one-bit epoch (``staging_epoch``). At the next epoch step it
cleared parts whose epoch was stale and set ``staging_epoch`` to the
inverse of the current epoch, which with one bit is again the epoch that
``ppe_cfg_chain`` had stamped on a part 3 write before the first reset.
The ``cfg_clk`` side hands an access to the ``clk`` side about three
``cfg_clk`` cycles after the request, and the ``clk`` side runs it again
after each release, so the part 3 write could still wait at the second
reset. It was then not taken as an access of another epoch and wrote
``{d, 0, 0, 0}``; the SRAM kept the wrong word through every later reset.

Mend (1924cd1). The epoch is a four-bit Gray count, one bit changing per
step (RTL assertion ``epoch_gray``), synchronized to ``cfg_clk`` and
stamped on each access as before. The staging register keeps its parts
through any number of resets together with their epoch and the number of
resets since (``staging_age``, saturating at 15). A part 3 write of another
epoch clears them when it starts, and a part written after a reset, or
replayed in reset, clears the others, as before. Parts that have seen 15
resets are cleared, so that no epoch comes round to theirs, unless the
access requested now has started with their epoch. A part 3 write of their
epoch has seen at most six resets when it first starts: its stamp is the
epoch that the ``cfg_clk`` side saw two ``cfg_clk`` cycles before it took
the request, the request reaches the ``clk`` side about one ``cfg_clk``
cycle and three ``clk`` cycles later, the access starts in the first cycle
out of reset, and ``rst_n`` pulses are at least nine ``clk`` cycles apart.
The word still reaches the SRAM pins straight from the registers; the
window SRAM's clock tap reached level 3 on both layouts.

Test. ``tests/crossing/read_reset.sh`` (``make check_read_reset``, in
``make signoff``) now also sweeps two ``rst_n`` pulses in a row through
reads, register writes (``PHASE_C0``, ``CTRL``) and staging parts with
gaps of 1, 8 and 32 ``clk`` cycles, and through part 3 writes with 14 gaps
of 1 to 48 cycles; a train of 20 pulses, 1 or 2 cycles apart, through a
part 3 write; and parts written before 1 to 48 pulses (taking the four-bit
epoch round twice) followed by a part 3 write, with and without a part 1
write after the pulses. The RTL runs at ``cfg_clk`` 1.1 and 10 ns; the
routed netlist at 1.1 ns (every sweep, the part 3 sweep with three gaps)
and at 10 ns (the two-pulse part 3 sweep with three gaps).

Two-pulse part 3 sweep at ``cfg_clk`` 10 ns, whole words stored of the
requests before the first E3 (scratch runs of the bench on the RTL):

=============================  ======================  ==================
gap between pulses (cycles)    RTL of 2e12956 (1.6)    RTL of 1924cd1
=============================  ======================  ==================
1, 2                           70 of 110               110 of 110
3, 4                           69 of 109               109 of 109
6                              83 of 109               109 of 109
8                              86 of 110               110 of 110
12                             89 of 109               109 of 109
16                             93 of 109               109 of 109
20                             97 of 109               109 of 109
24                             102 of 110              110 of 110
28                             106 of 110              110 of 110
32, 40, 48                     all                     all
train of 20 pulses, 1 and 2    70 of 110, 69 of 109    all
=============================  ======================  ==================

The release 1.6 netlist of the block (the working build before this
change) fails both netlist runs on the first offsets of the two-pulse part
3 sweep at a gap of 1 cycle. On the RTL of 1924cd1 and on the new netlist
of the block every sweep passes (``make check_read_reset`` on the working
build of 7b44c4a, 82 s). Planted copies that clear the parts at the second
reset, that clear them after 15 resets while their part 3 write waits,
that never clear them (fails after 16, 32 and 48 pulses) and whose epoch
counts in binary (``epoch_gray`` fires) fail, as do the three plants of
release 1.6; the plant that took the parts by the ``clk`` side's epoch now
keys the clear to the reset count.

Mutants. The sign-off's mutant draw on the new RTL (function run on the
working build, ``signoff-28``: bench 15 of 15, coverage lines 98.2% and
branches 97.3%, mutants 27 of 30 and 20 of 20) leaves mutant 4 alive: bit 1
of ``u_regfile.staging_epoch`` stuck at 0 below the part-write branch. The
locked bench writes staging parts only while the epoch's bit 1 is 0, since
its reset sweeps end with both resets, which return the epoch to 0.
``make check_read_reset`` plants the same change and fails on it (9470a39).
Survivors 25 and 29 are those of earlier releases.

Clock gate cells
----------------

The first layout of both levels with the RTL of 1924cd1 (working build,
--only slack,power: ``signoff-29`` and ``signoff-30``) met timing but read
111.01 mW on the whole workload for the block, over its 111.00 mW, and
110.95 mW for the derivative against 110.97. Against release 1.6 the clock
network had risen from 4.78 to 5.05 mW on the block and from 4.67 to
5.13 mW on the derivative, most of it in the crossbar's part of the tree
(``scripts/power_groups.py``: 1.63 to 1.89 mW on the block).

The tree builder sizes its cells by load, clock gates included, and had
sized 266 of the block's 350 gates to ICGx8DC (246 in release 1.6). The DC
gates load the clock with 5.94 fF at CLK against 2.19 fF for ICGx1 to
ICGx5, at 2.3 times the area of ICGx4, with the same 92.16 fF limit on
GCLK. 7b44c4a puts ``ICG*DC`` on the flow's don't-use list; the tree then
takes ICGx1 to ICGx5 and builds more, smaller clock buffers:

==============================  ======================  ======================
working build                   arosa_ppe               arosa_ppe_compact
==============================  ======================  ======================
gates x1/x2/x3/x4/x5            77/211/53/8/1           13/151/29/40/117
clock buffers built             710 (412 with DC)       539
setup SS func                   +19.7 ps (+15.6)        +21.5 ps (+18.7)
hold FF                         +16.2 ps (+15.6)        +12.1 ps (+14.7)
power, whole run                110.71 mW (111.01)      110.40 mW (110.95)
power, streaming window         128.41 mW               127.86 mW
==============================  ======================  ======================

In brackets the first layout's figures; whole-run power from ``signoff-31``
and ``signoff-32``, the streaming window from ``signoff-33`` and
``signoff-34``. The new layouts moved the block's wire length by -3.0%
(666,479 um against 687,201), more than the record's 2%, and the excepted
endpoints from 432 to 456 (the four-bit epoch's crossing), so both levels'
size, placement, routing, constraint and exception figures were recorded
again (``signoff-35`` and ``signoff-36``, --record on the working build of
7b44c4a, committed as b3ab777); power and slack stay as recorded for
release 1.6, within 2% of these layouts'.

SRAM clock taps at the late end
-------------------------------

The release run of 1.7 (``signoff-37``, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of b3ab777; record
``runs/signoff_40_release.rst``) gave SIGNOFF PASS to both levels, but the
derivative's own clock check read 61.5 ps of ``clk`` skew at SS against the
specification's 60 ps: the earliest sink was the clock pin of bank 3 of the
first half at 261.7 ps, the latest the clock pin of bank 1 of the same half
at 323.2 ps. Read from that run's layout on the hand-off SPEF (a scratch
report of every sink's late arrival, the clock check's reading), the
registers spread from 278.5 to 315.4 ps and the other 18 SRAMs from 261.7
to 300.9 ps; bank 1 was the one sink after the latest register, by 7.8 ps.
Without it the spread would have been 53.7 ps.

The tree stage's tap report (``6_1_sram_taps.rpt``) gives the cause. Bank 1
waited on its leaf at 355.6 ps (placement estimate) with the worst input
hold of all SRAMs (-60.4 ps at FF). Its first step, to the leaf's driver
input, brought it to 327.5 ps, 7.7 ps after the latest register (319.8 ps
in the estimate). Its second step, to ``clknet_4_0__f_clk``, slowed that
net by 3.0 ps against the tree as built, over the 3 ps of
``SRAM_TAP_TREE_SHIFT`` (two taps already hung from it), and was undone.
The rule counted the SRAM pins in the skew only at the early end (no SRAM
more than 45 ps ahead of the latest register), so the tap stopped where the
SRAM was itself the latest sink.

b5d3855 counts them at the late end as well: a step that slows its net by
less than the SRAM's lead over the latest register is not undone for the
shift, since a late SRAM widens the skew by more than the step's shift.
The other conditions stand. The tap report and the stage log now end with
the SRAM pins' spread and the latest register.

==================================  ======================  ======================
derivative, working build           b3ab777 (signoff-37)    b5d3855
==================================  ======================  ======================
bank 1 (first half) tap             one level up            two levels up
bank 1 at SS, estimate              327.5 ps                305.6 ps
SRAM pins at SS, closing line       (not printed)           275.3 to 307.0 ps
latest register, estimate           319.8 ps                319.8 ps
``clk`` at SS, clock check          261.7 to 323.2 ps       260.8 to 315.6 ps
``clk`` skew, clock check           61.5 ps                 54.8 ps
setup at SS, func                   +21.5 ps                +16.4 ps
hold at FF, func                    +12.1 ps                +10.7 ps
power, whole run / streaming        110.40 / 127.86 mW      110.42 / 127.92 mW
wire length (flow report)           673,618 um              667,868 um
==================================  ======================  ======================

The estimates are those of the tap report as each tap was set; the
closing line, new in b5d3855, reads every SRAM pin again after the last
tap. The b5d3855 figures come from the working build (tree stage onwards):
``make check_clock``, and ``signoff-38`` (``--only slack,power``) and
``signoff-39`` (the streaming window, ``--only power``) on its layout. The
worst setup and hold paths are both ``pk_ready`` into the ``pk_data``
registers (``pk_data[16]`` setup, ``pk_data[2]`` hold), the port path that
the ECO stage pads for hold while it keeps 15 ps of setup; the targets are
15 ps and 10 ps. The wire length moved by -0.9% and every recorded figure
stays within the record's bounds, so the record was not written again. On
the block no SRAM was later than the latest register, and its tree
database came out byte for byte that of signoff-37, so its later stages
were not redone and its layout is release 1.7's.

Release run
-----------

``signoff-40``, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of b5d3855 (9,831 s, make status 0), gave SIGNOFF PASS to both levels, and
every own check passed on both; the derivative's clock check read 54.8 ps
of ``clk`` skew, the block's 47.1 ps. The derivative's final DEF and
netlist equal the working build's above, and the block's layout equals
signoff-37's. Record: ``runs/signoff_40_release.rst``.
