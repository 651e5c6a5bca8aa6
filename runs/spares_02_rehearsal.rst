Rehearsal of a metal-only change on arosa_ppe
=============================================

The spares of release 1.5 are only worth their area if a late fix can use
them without new base layers. This run takes the routed ``arosa_ppe`` of the
release (``build/arosa_ppe/final.odb``, the layout that signoff-20 signed
off) and rebuilds one gate and one register on spares, keeping the function,
with the metal-only ECO stage (``flow/metal_eco.tcl``, ``make rehearsal``).
It is judged by a sign-off configuration of its own
(``signoff/arosa_ppe_rehearsal.toml``) in its own folder. **The released
layout is the base, not the rehearsal**, which is not shipped.

Edits
-----

The change is the edit list ``eco/rehearsal.edits`` (34 edits): pins leave
their nets, join others, are tied to the nearest cluster's tie net, and two
flops of one master exchange names. The picks were made by query on the
base, among the cells whose type is in the spare mix:

==========  ===================================  =========================  ========
part        old cell                             spare                      distance
==========  ===================================  =========================  ========
read path   ``_119796_`` (``OAI22x1``), the      ``spare_north_28_``        2.05 um
            register port's answer mux for       ``oai22x1_0``
            ``cfg_in_rdata[7]``, on ``cfg_clk``
register    ``u_regfile.tbl_req`` (``SDFHx1``),  ``spare_north_28_``        11.12 um
            the table request, on the ungated    ``sdfhx1_1``, same leaf
            leaf ``clknet_leaf_91_clk``
==========  ===================================  =========================  ========

The spare gate takes the old gate's four inputs and its output net; the old
gate's inputs go to the tie net of ``spare_north_28`` and its output to no
net. The spare flop takes the register's D and QN nets and keeps its own
place in its scan chain; the old register's D, SE and SI go to the tie net
of ``spare_north_52`` and its QN to no net, and its chain is mended around
it (``u_cfg_cdc.access_valid`` takes its scan input from the flop before
it). The old register keeps its clock pin on its leaf, so the tree drives
the loads that were signed off. The two flops then exchange names, so the
register's name stays on the cell that holds its state: the sign-off's
equivalence checks pair registers by name, and without the swap they failed
on the freed register and on the spare that had no partner (38 registers
and 4 SRAM inputs, a first run of the rehearsal's sign-off).

The stage records every instance of the base (master, place, orientation,
status) and stops if an edit or the route adds, removes, moves, flips or
resizes one, fill and decap included. It clears the do-not-touch mark of
the spares it edits, routes the 11 touched nets again from new guides
inside an incremental global route, and stops on a router violation, a
touched net without wires or an antenna violation. On the release base it
ran in 13 s, and the GDS in 83 s.

Results
-------

``make signoff_rehearsal`` ran the rehearsal's sign-off as signoff-21,
``signoff run signoff/arosa_ppe_rehearsal.toml --only
frozen,equiv,rtl,routing,antenna,drc,lvs,timing -j 4`` with its own
``--out``, in 2,366 s beside the release run. All 14 checks that it ran
pass (antenna has no rules in the kit), so the verdict is SIGNOFF PARTIAL,
as for any ``--only`` run::

    PASS  frozen       base_layers, pins, pin_order, outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=2 nets_rerouted=13
    SIGNOFF PARTIAL arosa_ppe_rehearsal (not signed off): 14 passed; not applicable: antenna

``cells_moved`` counts by name and sees the two swapped flops;
``base_layers`` compares cells and places and finds no change. The 13
rerouted nets are the 11 touched ones, the net that the edits left without
pins, and one neighbour that the router moved. Equivalence with the
synthesized netlist and the RTL, routing (no open, short or rule
violation), DRC and LVS pass, and so does timing in both modes at SS, TT
and FF:

==========================  =================  =================
figure                      base (signoff-20)  rehearsal
==========================  =================  =================
setup at SS, func           +20.5 ps           +20.5 ps
hold at SS, func            +41.4 ps           +41.4 ps
hold at FF, func / shift    +13.0 / +10.4 ps   +14.2 / +11.6 ps
==========================  =================  =================

The hold figures at FF moved by about a picosecond on input port paths
(``pk_ready``, ``scan_in``), whose budgets count from a reference register
that the sign-off picks near the mean clock arrival; it picked another one
on the rehearsal.

Timing at the edited pins, from the stage's own extraction
(``reports/metal_eco_pins.rpt``):

==================================  ======================  ======================
pin                                 base setup SS / hold    ECO setup SS / hold
                                    FF (ps)                 FF (ps)
==================================  ======================  ======================
answer mux output                   615.8 / 55.3            610.0 / 58.6
``tbl_req`` D                       384.0 / 62.4            391.2 / 58.4
``tbl_req`` QN                      327.8 / 33.1            314.8 / 37.6
``access_valid`` SI                 605.4 / 33.1            594.6 / 38.5
==================================  ======================  ======================

The project's own equivalence (``make equiv_rehearsal``) passes: the
synthesized netlist against the RTL, then the rehearsal's netlist against it
register by register, with the two spares that the change uses kept and the
1,328 unused ones dropped from the proof's copy (88 s). While the edit list
was written, on an earlier build of the base, it failed as it must on a
list without the name swap (no answer) and on one with two inputs of the
spare gate crossed (a difference at ``cfg_in_rdata[7]``).

What was not run
----------------

* The scan shift simulation was not run in signoff-21: its trace check
  stops on the rehearsal, whose freed flop is off every chain by design
  (15,569 of 15,570 flops on the chains). It has a check of its own since
  (below).
* The sign-off's DRC samples 100 of the die's 496 windows, and none covers
  the edited area (about 52 to 68 um by 244 to 267 um). The kit's deck run
  by hand on a 26 x 34 um clip of the base and of the rehearsal found 4,014
  and 4,016 markers; the two more are M4.S.5, a class that stock blocks
  break too and that the sign-off does not judge.
* The stage's stops on a moved or changed base cell and on unclean routes
  were each seen once on a bad input by hand (a decap moved during the
  route, a touched net's wires deleted); they have no committed fault test.
  The stops on the edit list have one since (below).
* The spare list and the reach check were not run on the rehearsal: after
  the swap the freed register carries the spare's name at the old place.

Fault test of the stage (added after the release run)
-----------------------------------------------------

``make check_eco_bad`` (``tests/eco/bad_edits.sh``, outside CI and ``make
signoff`` as the rehearsal is) runs the stage on the release base with the
rehearsal's list, which must pass, and with seven lists of one fault each,
which must each stop the stage with their own message and without a
database: a line that is no edit, a connect to a pin still on its net, a
disconnect from the wrong net, an unknown instance, a new driver on a net
that keeps its old one, a net left without a driver, and a swap of two
masters. On the working build (same base as signoff-20 and -22) it
passes in 47 s. On a copy of the stage with the driver count taken out,
it fails as it must: the two driver lists pass the stage and the test
ends in FAIL.

Scan shift of the rehearsal (added after the release run)
---------------------------------------------------------

``make check_scan_rehearsal`` (``tests/eco/rehearsal_scan.sh``, outside CI
and ``make signoff``) traces the chains in the rehearsal's layout with the
shift check's own trace and the base's chain report, and passes the trace
only if it finds exactly what the change made: one scan flop off the
chains (15,569 of 15,570) and one chain one flop shorter than the base's
report, with the freed flop ``spare_north_28_sdfhx1_1`` holding ``D``,
``SE`` and ``SI`` on a spare tie net and ``QN`` on no net. It then runs the
shift simulation on the traced netlist. On the working build (the
rehearsal of the signoff-20 base, as in signoff-21)::

    FAIL: 15569 flops on chains, 15570 scan flops in the layout
    FAIL: chain 4: report gives 1020 flops, the layout 1019
    rehearsal scan: chain 4 is one flop shorter (1020 to 1019)
    rehearsal scan: spare_north_28_sdfhx1_1 is off the chains with QN on no net
    chain 4: 1019 flops, inverting, 130 bits compared
    SCAN PASS: 16 chains, 1149 shifts
    scan_shift: pass

The mended chain 4 shifts with 1,019 flops and now inverts (it lost one
inverting flop). Bad inputs, each seen to fail once: the check on the base
layout, which has no freed flop, fails (the trace passes, no chain is
shorter, and the spare's ``QN`` is on its chain); the shift simulation
with chain 4 given as non-inverting fails on all 130 observed bits, and
with the base's length of 1,020 fails at the 1,019th shift, since
``scan_out`` is known a shift early.

