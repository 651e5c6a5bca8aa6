Release 1.6: the stream port, the register crossing and the clock check
=======================================================================

Three defects at the ports of release 1.5 (both lane counts, both levels)
and one own check that read the wrong parasitics were mended in the RTL and
the flow scripts, and both levels were laid out anew. This record gives
each defect's cause, the mend, the test that fails before the mend and
passes after it, and what the new layout needed. Figures name their run;
"the working build" is the build folder of the session, laid out from the
commits named, and "--only slack" a run of the sign-off command's slack
check alone on it.

Forwarded beat behind a held own beat
-------------------------------------

Cause. ``ppe_stream_port`` grants ``sb_in_ready`` a cycle ahead from the
beats in flight into an in-order two-entry FIFO. Once a sub-band is
complete, the first beat of the next own sub-band waits at the head for
the banks, and the beat that the early ready had already admitted behind
it could not leave before it.

Mend (7a3e6cd). An own beat that the core holds drops ``sb_in_ready``, so
the input takes at most one beat behind it, and a forwarded beat behind it,
arriving or stored while ``sb_out_ready`` was low, goes to the east slice
ahead of it. The slice's data select comes from registers alone.

Test. ``tests/stream/held_beat.sh`` (``make check_held_beat``, in ``make
signoff``) runs a port-level bench on the RTL at two and four lanes. It
checks every forwarded beat unchanged, in order and at most 3 edges after
its acceptance (or after the last edge with ``sb_out_ready`` low), at most
one beat taken behind the held own beat while the banks are busy, and the
held sub-band completing.

=====================  ==============================  ==============================
case                   RTL of de6fe65 (release 1.5)    RTL of 7a3e6cd on
=====================  ==============================  ==============================
issue (2,048 own       fails: the 0x0F5 beat accepted  passes at two and four lanes
beats, a tag-8 beat,   at edge 2074 still waits at
a tag-0x0F5 beat)      edge 2078
own_behind             passes                          passes
east_stall             fails: a beat waits 4 edges     passes
                       after ``sb_out_ready`` rose
stream                 fails as issue                  passes
planted copy without   --                              fails on the 0x0F5 beat's
the pass                                               wait, as it must
=====================  ==============================  ==============================

The netlist is not run: one pass of case issue on the release 1.5 netlist
took 569 s in the simulator and ended without a closing record within
60,000 cycles, a result that was not worked further.

Case ``period`` (1899d0f) offers own sub-bands back to back through the
held first beat and prints the period between the edges that take
consecutive first beats: 16,528 cycles at two lanes and 10,384 at four,
the same before and after the mend. With ``L`` = 9 that is ``D`` = 36
cycles in the specification's cycle budget. The locked bench's workload
figure stays 16,757 cycles (the sign-off's bench check on the RTL of
b698add). A monitor of the core's load, FFT and spectral edges, bound
into a simulator run of the same workload test (not committed), found the
core's first beats 16,528 cycles apart in every pair: the bench counts
from acceptance at the west input, and a first beat taken while the banks
are busy waits inside the block.

Writes in flight at an rst_n pulse
----------------------------------

Causes. At a clk reset the crossing (``ppe_cfg_cdc``) kept an acknowledge
that was still requested, but the register file had returned to its reset
values and the write was never applied again; the acknowledge could even
reach the requester while ``clk`` was still in reset. Where the reset came
before the access finished, the access ran again after release, but the
register file had cleared the staging register, so a part 3 write stored
zeros below part 3 in the SRAM.

Mend (b698add, 21684b9). An acknowledged write whose request the clk side
still sees at the first reset edge is applied again at every reset edge,
over the reset values, to its register or staging part. Each clk reset
starts an epoch, which the cfg_clk side sees through a two-flop
synchronizer and stamps on each local access; the staging register keeps
its parts through a reset together with their epoch, and a part 3 write of
another epoch clears it when it starts. The read word is untouched
(DR-10).

Test. ``tests/crossing/read_reset.sh`` (``make check_read_reset``) now
also sweeps an ``rst_n`` pulse over every clk cycle of register writes
(``PHASE_C0``, ``TAG_MASK``, ``CTRL``, ``CAL_SELECT``, ``PHASE_C1``),
staging part writes and part 3 writes, on the RTL at ``cfg_clk`` 1.1 ns
and 10 ns with a white-box watch of the register in clk, and on the
routed netlist at 1.1 ns. Figures for ``PHASE_C0``, staging part 0 and
part 3 at 10 ns (the other registers and parts alike):

=====================================  =====================  ===============
item                                   RTL of de6fe65         RTL of 21684b9
=====================================  =====================  ===============
writes acknowledged after E3 that      37 of 71               71 of 71
hold
staging part 0 acknowledged after E3   37 of 70               70 of 70
that stands
part 3 requested before E3 that        69 of 109              109 of 109
stores the whole word
white-box watch                        fails (the register    passes
                                       holds 0 after
                                       ``cfg_in_ack`` rose)
=====================================  =====================  ===============

At 1.1 ns the release 1.5 RTL fails likewise (8 of 12 writes hold, 9 of 12
parts stand, 13 of 25 part 3 words). Planted copies without the replay
and with the staging clear keyed to the clk side's epoch fail, as they
must; the locked bench's ``registers`` and ``resets`` runs pass.

The first mend (b698add) selected the staging word by epoch on its way to
the SRAM pins. On its layout the window SRAM's input setup at SS fell to
94.7 ps before its clock tap (252.2 ps in release 1.5), under the tap's
100 ps floor; the tap step was undone, the SRAM stayed clocked from a leaf
at 345.5 ps, and the clock check read 69.2 ps of clk skew. 21684b9 clears
the staging register when a part 3 write of another epoch starts, so the
word reaches the pins straight from its registers; the window SRAM's tap
then reached level 3 at 217.9 ps of input setup.

Clock check on the sign-off's parasitics
----------------------------------------

``make check_clock`` read the finishing stage's SPEF, whose extraction
counts every via as a short. It now reads the hand-off SPEF, which has the
cut resistances and equals the sign-off's extraction (850d3aa), and ``make
check_clock_cross`` compares its figures with the plain timer on the
hand-off views; ``make check_clock_cross_fault`` must fail on a report
written from the flow's own extraction.

==================================  =================  =================
clk at SS, release 1.5 layout       flow's extraction  cut resistances
(rebuilt from de6fe65)
==================================  =================  =================
insertion (latest sink)             320.2 ps           323.3 ps
earliest sink                       264.7 ps           269.5 ps
skew                                55.5 ps            53.8 ps
cfg_clk insertion, skew             208.1, 10.7 ps     211.4, 9.4 ps
==================================  =================  =================

The plain timer agreed with the check on the cut-resistance figures within
0.1 ps, and the comparison failed on all six figures of the flow's
extraction, by up to 4.8 ps. On the new block the two timers read the
earliest clk sink, a bank SRAM behind its taps and a delay buffer, 0.8 ps
apart on the same SPEF, so the comparison allows 1.0 ps (96b56cc).

New layout
----------

Both levels were laid out from 21684b9 and the ECO stage of 96b56cc. On the
first layout of the mended RTL the block read +6.1 ps of hold at FF
(--only slack), pk_ready to ``pk_data[6]``: the ECO had padded that path and
taken the pad back at 15.3 ps of setup with it, under its own 20 ps
margin. The pad now stays while the pin keeps the specification's 15 ps
(``ECO_PORT_PAD_SETUP_FLOOR``); only the ECO stage reran. The derivative
took no pad back at that floor and its final DEF and netlist stayed the
same, byte for byte.

==========================  =====================  =====================
working build, --only       ``arosa_ppe``          ``arosa_ppe_compact``
slack and check_clock
==========================  =====================  =====================
setup at SS, func           +15.9 ps (pk_ready)    +16.8 ps (pk_ready)
hold at FF, func / shift    +12.2 / +10.9 ps       +16.2 / +16.2 ps
clk insertion, skew (SS)    302.9, 43.3 ps         320.6, 56.1 ps
cfg_clk insertion, skew     197.3, 16.2 ps         197.6, 11.9 ps
==========================  =====================  =====================

The release run's figures are in its own record.

Not run or left open
--------------------

* The held-beat bench runs on the RTL only (see above).
* The white-box watch of the crossing runs on the RTL; the netlist run
  checks the written values at the port.
* A part 3 write requested after E3 but before the next rising
  ``cfg_clk`` edge may take either the parts written before the reset or
  zeros; the specification states it.
* The setup margins at SS are thin: +15.9 ps on the block (the pad on
  ``pk_data[6]``) and +16.8 ps on the derivative, against +15.
