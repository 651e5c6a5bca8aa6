Arosa-PPE interface
===================

Arosa-PPE meets the chip at four interfaces. The sub-band stream and the
register port run through every instance of the row, entering on the west
edge and leaving on the east edge at the same offsets and layers, so
abutted instances connect pin to pin. Peak records leave on the north edge
to the collector at the end of the row. Clocks, resets and scan enter on the
south edge. The formats of beats, records and registers are those of the
Arosa-PPE specification, and this document adds what can be seen at each
port and register over time, including every case where two requests meet.

Every output comes from a register at its pin, and every input goes into a
register at its pin, with one buffer between the pin and the register that
the layout adds. The two exceptions are ``sb_out_ready`` and ``pk_ready``,
which drive only the load enables of a two-entry output slice next to their
pins.

Ports
-----

The budget is the share of the clock period that the specification gives to
the outside of the block, as input or output delay. Port timing counts from
the mean clock arrival at the block's registers. What remains inside is the
period less the outside share and the 23 ps setup uncertainty, which is
446 ps for the stream, 250 ps for the peak port, 4,977 ps for the register
port and 7,477 ps for scan.

================================  ====  ======  =========  =====  ===========
port                              dir   width   clock      edge   budget
================================  ====  ======  =========  =====  ===========
``sb_in_valid``                   in    1       clk        west   312 ps
``sb_in_data``                    in    64      clk        west   312 ps
``sb_in_tag``                     in    9       clk        west   312 ps
``sb_in_ready``                   out   1       clk        west   312 ps
``sb_out_valid``                  out   1       clk        east   312 ps
``sb_out_data``                   out   64      clk        east   312 ps
``sb_out_tag``                    out   9       clk        east   312 ps
``sb_out_ready``                  in    1       clk        east   312 ps
``cfg_in_req``                    in    1       cfg_clk    west   5 ns
``cfg_in_we``                     in    1       cfg_clk    west   5 ns
``cfg_in_addr``                   in    32      cfg_clk    west   5 ns
``cfg_in_wdata``                  in    32      cfg_clk    west   5 ns
``cfg_in_ack``                    out   1       cfg_clk    west   5 ns
``cfg_in_rdata``                  out   32      cfg_clk    west   5 ns
``cfg_out_req``                   out   1       cfg_clk    east   5 ns
``cfg_out_we``                    out   1       cfg_clk    east   5 ns
``cfg_out_addr``                  out   32      cfg_clk    east   5 ns
``cfg_out_wdata``                 out   32      cfg_clk    east   5 ns
``cfg_out_ack``                   in    1       cfg_clk    east   5 ns
``cfg_out_rdata``                 in    32      cfg_clk    east   5 ns
``pk_valid``                      out   1       clk        north  508 ps
``pk_data``                       out   64      clk        north  508 ps
``pk_ready``                      in    1       clk        north  508 ps
``scan_en``                       in    1       clk        south  2.5 ns
``scan_in[14:0]``                 in    15      clk        south  2.5 ns
``scan_in[15]``                   in    1       cfg_clk    south  2.5 ns
``scan_out[14:0]``                out   15      clk        south  2.5 ns
``scan_out[15]``                  out   1       cfg_clk    south  2.5 ns
``clk``                           in    1                  south
``cfg_clk``                       in    1                  south
``rst_n``                         in    1       async      south
``cfg_rst_n``                     in    1       async      south
================================  ====  ======  =========  =====  ===========

The scan budgets apply in the ``shift`` mode, where both clocks run at
10 ns. In ``func`` mode ``scan_en`` is held at 0. Every input is driven by a
``BUFx4_ASAP7_75t_R``. Outputs are loaded with 4 fF, except the peak port,
which drives 12 fF because it sees the collector bus.

Each ``sb_in_*`` and ``cfg_in_*`` pin has its ``sb_out_*`` or ``cfg_out_*``
partner at the same offset and on the same layer of the opposite edge.

In signoff-2 (``func`` mode, extracted parasitics, 5% OCV) every port meets
its budget. The tightest paths are at the peak port:

======  =============================  ===============================  ===============================
corner  worst setup, block-wide        worst output setup               worst output hold
======  =============================  ===============================  ===============================
SS      14.9 ps, ``pk_ready`` into     50.5 ps, ``pk_valid``            111.7 ps, ``pk_data[14]``
        the output slice
TT      86.3 ps, same path             117.8 ps, ``pk_valid``           76.8 ps, ``pk_data[14]``
FF      124.3 ps, same path            154.2 ps, ``pk_valid``           55.0 ps, ``sb_out_data[21]``
======  =============================  ===============================  ===============================


Transfers
---------

The stream and peak ports use valid and ready. A transfer happens at a
rising edge of ``clk`` where both are 1. The block's ``valid`` outputs never
depend on the same cycle's ``ready``, and once the block raises ``valid``
it holds ``valid`` and the data until the transfer. The only exception is a
reset, described below. The block samples its stream input at every edge,
so a beat that the sender withdraws before ``sb_in_ready`` is 1 is simply
not taken.

The register port is the four-phase handshake of the specification
(Register port, Transfers). ``addr[31:28]`` is the hop count, so a chip
reaches instance ``n`` of the row (``n`` = 0 at the west end) with hop count
``n``. A local write is applied in the ``clk`` domain before its acknowledge
starts back across the crossing, so anything that happens in ``clk`` after
``cfg_in_ack`` rises already sees the new value.

What is seen at the ports
-------------------------

===============  ==========================================================
port             what is seen
===============  ==========================================================
``sb_in``        Beats are accepted in stream order. Each accepted beat is
                 either consumed (a matching beat) or forwarded, never both.
``sb_out``       Forwarded beats only, unchanged, in the order accepted,
                 each exactly once. A beat accepted at a ``clk`` edge is
                 transferred at most 3 edges later while ``sb_out_ready``
                 is high.
``pk``           For every loaded sub-band, its peak records in order of
                 ``i`` and then one closing record. Sub-bands appear in the
                 order they were loaded.
``cfg_in``       One access at a time. A read of this instance returns
                 the register or table part at its address, and a read
                 passed east returns the east answer.
``cfg_out``      Accesses with a hop count above zero, with the hop count
                 one lower and all other fields unchanged.
===============  ==========================================================

Which of a sub-band's peaks become records depends on ``pk_ready``. A bench
checks that the records of a sub-band are an in-order subset of its peaks,
and that the closing record's stored and dropped counts add up to the peaks
found.

Registers
---------

Addresses, fields and reset values are in the specification (Register port,
Register map). The table below gives when a write takes effect and what a
read returns. Registers are read as written, never as their live copy.

==================================  =============================================
registers                           a write takes effect
==================================  =============================================
``CTRL.enable``, ``TAG_MATCH``,     for every beat accepted after the write is
``TAG_MASK``                        applied
``CTRL.mode``, ``THRESH``,          when the first beat of the next sub-band
``NOISE_INIT``, ``NOISE_MIN``,      enters the banks, or at a restart (these
                                    fields form the live set)
``PHASE_C0`` to ``PHASE_C2``,
``ROT_Q_RE``, ``ROT_Q_IM``,
``CAL_SELECT``
``CAL_A0`` to ``CAL_B1``            at once, unless the set is in use, in which
                                    case the write is dropped and
                                    ``STATUS.cal_drop`` is set
``STATUS``                          a 1 in bit 5 clears ``cal_drop``, and other
                                    bits ignore writes
``CAP``, ``SUBBANDS``, ``DROPPED``  writes are ignored
``WINDOW``, ``TWIDDLE``             parts 0 to 2 go to the staging register, and
                                    part 3 writes the whole word
==================================  =============================================

``SUBBANDS`` and ``DROPPED`` change when the interpolator hands a closing
record to the peak port, before ``pk_ready`` takes it. ``DROPPED`` grows by
the dropped count of that record. A discarded partial
sub-band (see Restart on a tag change) sends no closing record and is not
counted.

Where requests meet
-------------------

Register writes during a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sub-band works with the live set that was latched when its first beat
entered the banks, so a register write never changes a sub-band in flight.
For example, if ``THRESH`` is written while sub-band 5 is in its FFT,
sub-band 5 still uses the old ``k``, and the next sub-band uses the new
one, even if the input has already taken that sub-band's first beat and
holds it until the banks are free. A write that is applied in the same
cycle as the first beat enters the banks may or may not reach that
sub-band, so the order is free. A restart latches the live set again, so a write between the
first beat of a partial sub-band and its restart reaches the restarted one.

``CTRL.enable``, ``TAG_MATCH`` and ``TAG_MASK`` are not part of the live
set. A beat accepted after the write's ``cfg_in_ack`` has risen is filtered
with the new value, and a beat accepted before the write was issued with the
old one. For beats in between the order is free. Clearing ``CTRL.enable``
in mid-load leaves the partial sub-band waiting, and its later beats are
forwarded. If a matching beat with the same tag arrives after
``CTRL.enable`` is set again, the load goes on where it stopped.

Calibration writes
~~~~~~~~~~~~~~~~~~

When a set is in use is defined in the specification (Calibration sets).
The usual sequence is to write the idle set and then switch ``CAL_SELECT``.
The next sub-band latches the new set. The old set stays in use until the
last sub-band that named it hands its closing record to the peak port, and
only then do writes to it land. A write applied in the same cycle as the pop that frees
its set is either applied or dropped, but ``STATUS.cal_drop`` always agrees
with what happened. A dropped write and a write of 1 to ``STATUS`` bit 5
never meet, because the register port runs one access at a time.

Table accesses during processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath has priority on both table SRAMs. A register port access waits
for a cycle in which the datapath does not read that SRAM, and the datapath
is never delayed. The datapath never writes a table, so a read returns the
word as last written through the register port.

=============  ==================================  =======================================
SRAM           read by the datapath                longest wait of a register access
=============  ==================================  =======================================
window         one word in four beats of a load    one cycle
twiddle        every cycle of an FFT stage; in     magnitude mode: one FFT stage,
               the spectral phase the four seed    2,048/``LANES`` ``clk`` cycles;
               lookups, and in absorption mode     absorption mode: the spectral phase,
               every cycle                         2,048 ``clk`` cycles
=============  ==================================  =======================================

The specification gives these waits (Register port, Table access). One
staging register serves both tables. A write of part 3 writes parts 0 to 2
as they stand in the staging register, whichever table or word they were
written for, so software writes parts 0 to 3 of one word in turn. A
``rst_n`` clears the staging register for the accesses requested after it
(specification, Resets).

Tables may be changed only between sub-bands. Since ``STATUS.busy`` can
rise with the next own beat just after software has read it, software
clears ``CTRL.enable``, waits for ``busy`` to read 0, writes the tables and
sets ``CTRL.enable`` again (specification, Table access). A table write
issued during a pass still lands in the next free cycle, so the sub-band in
process may see old and new values, and its results are not defined. Reads
during a pass are harmless.

Forwarded and own beats
~~~~~~~~~~~~~~~~~~~~~~~

Once a sub-band is complete, the input takes the next own beat and at most
one beat after it, and then holds ``sb_in_ready`` low until the banks are
free, so every beat behind them waits. The own beat waits at the head of the
input. If the beat after it is forwarded, it leaves at once, ahead of the
waiting own beat, within the 3 edges of any forwarded beat; if it is own, it
waits behind the first. Own beats never overtake each other, and neither do
forwarded beats. This is why the chip spaces one instance's sub-bands at
least nine positions apart at the two lanes that were built, or six at four
lanes (Arosa-PPE integration notes, Sub-band stream). Whether a matching
beat can be taken while the east output is stalled is left to the design,
and the order is unaffected either way.

Restart on a tag change
~~~~~~~~~~~~~~~~~~~~~~~

The stream has no start marker, so the block counts matching beats. When a
matching beat arrives whose tag differs from that of a partly loaded
sub-band, the partial data is discarded and the new beat becomes beat 0.
For example, with the default mask and ``TAG_MATCH`` = 3, suppose beats 1000
to 1099 of sub-band 3 are lost in a reset further west. The block loads the
remaining 1,948 beats and waits for 100 more. The first beat of sub-band 11
then restarts the load, and sub-band 3 leaves no record. A matching beat
with the same tag as the partial sub-band continues it.

This repairs the alignment only because consecutive own sub-bands have
different tags. A mask that gives an instance a single tag (``TAG_MASK`` =
0x1FF) never sees a tag change, so after lost beats that instance stays
misaligned until the stream itself is restarted. This is a weakness of the
rule, listed in the Arosa-PPE design review.

Back-pressure
~~~~~~~~~~~~~

=====================  =====================================================
condition              what follows
=====================  =====================================================
``sb_out_ready`` low   Forwarded beats stop in the two-entry output slice.
                       When it is full, the next forwarded beat waits at the
                       input with ``sb_in_ready`` low, and every beat behind
                       it waits too. No beat is lost or repeated.
``pk_ready`` low       ``pk_valid`` and ``pk_data`` hold. The interpolator
                       stops and the peak list fills. A peak is stored only
                       while two entries are free, so the closing record
                       always finds room, and peaks that find none are
                       dropped and counted. The next spectral phase waits
                       for a free entry and room in the tag queue, the
                       banks stay full, and the input stalls at the next
                       own beat.
banks busy             The next own beat waits at the head of the input, and
                       ``sb_in_ready`` falls once the input has taken at
                       most one beat after it, as above.
=====================  =====================================================

A long ``pk_ready`` stall of one instance therefore stalls the stream of the
whole row once that instance's next own beat arrives.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

The edge-by-edge timeline and the minimum lengths are in the specification
(Clocks, resets and modes, Resets). In short, a port's handshake output is 0
after edge E2, so no transfer is accepted from E3 on, and a transfer offered
in the first cycle after R2 completes normally (``sb_in_ready`` is 1 in that
cycle). SRAM contents survive every reset.

=====================  =======================================  ======================================
port                   ``rst_n`` alone                          ``cfg_rst_n`` alone
=====================  =======================================  ======================================
``sb_in``              Beats accepted up to E2 are lost with    no effect
                       the sub-band in process. A beat the
                       sender still holds is accepted after R2
                       as a new beat.
``sb_out``             ``sb_out_valid`` falls after E2, and a   no effect
                       beat not yet taken is lost. The east
                       neighbour recovers at its next tag
                       change.
``pk``                 ``pk_valid`` falls after E2. The record  no effect
                       on the port and the peak list are lost,
                       so sub-bands in flight send no closing
                       record.
``cfg_in``             The local access in flight at E3 is      The access is abandoned. A write may
                       acknowledged during the reset or after   or may not have been applied. If the
                       release, and a write may be applied      sender still holds ``cfg_in_req``
                       twice. A write whose ``cfg_in_ack``      after release, the access runs again.
                       rises after E3 holds, a part 3 write     The next local access may wait until
                       requested before E3 stores the parts     the ``clk`` side has finished the
                       written before it, and a read returns    abandoned one: up to the longest table
                       the value from before or after the       wait and 8 ``clk`` cycles more.
                       reset.
``cfg_out``            no effect                                ``cfg_out_req`` falls after E2. The
                                                                east neighbour may still complete the
                                                                access. After release the block
                                                                raises ``cfg_out_req`` again only
                                                                when ``cfg_out_ack`` is low.
=====================  =======================================  ======================================

A reset of a neighbour is seen as follows. When the east neighbour resets,
its ``sb_in_ready`` falls, so this instance holds its ``sb_out`` beat and
nothing is lost on this side. When the west neighbour resets, beats it held
never arrive here, and a partial sub-band of this instance recovers at its
next tag change. When the west neighbour's ``cfg_out_req`` falls before this
instance has acknowledged, this instance may still complete the access, and
it drops ``cfg_in_ack`` once it sees the request low. The next local access
may then wait until the ``clk`` side has finished the withdrawn one, by up
to the longest table wait and 8 ``clk`` cycles.

With both resets together, everything in the stream port, the datapath, the
peak list, the tag queue and the register port is lost, and the tables keep
their contents.
