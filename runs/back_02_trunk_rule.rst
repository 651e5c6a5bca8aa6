Clock trunk routing rule
========================

Runs back_03, back_04 and back_05 (``runs.csv``), on the scratch floorplan
with the SRAM pins on tracks and the two-lane RTL of that time.

The plan puts the trunk of the ``clk`` tree under a non-default rule of
double width and spacing. We first gave the trunk nets, the tree nets that
reach no register or SRAM pin, a rule of twice the width and spacing on every
layer. The route was clean, but the router wrote 6,029 um of trunk wire as a
taper of default width and spacing, so the rule did almost nothing.

The cause is the technology's width table. M4 and M5 allow only 0.024 um and
then 0.12 um, and M6 and M7 only 0.032 um and then 0.16 um, so a wire of
twice the minimum width is not legal on any routing layer. With the next
legal widths (0.12 um on M5, 0.16 um on M6 and M7) the rule held, but three
rectangle-only violations stayed on bends of trunk nets and the detailed
route took twice as long. A rule of double spacing at the minimum width held
on all but 17 um of the trunk and routed clean.

=================================  ==========  ===========  ============
trunk rule                         2x width,   0.12/0.16    2x spacing
                                   2x spacing  um width     only
=================================  ==========  ===========  ============
trunk wire written as taper (um)   6,029       52           17
router violations                  0           3            0
route stage runtime (s)            27          51           26
setup WNS at SS after routing      -79.5 ps    -78.8 ps     -75.8 ps
=================================  ==========  ===========  ============

We keep double spacing at the minimum width. The trunk's resistance is
therefore that of a minimum-width wire, which the insertion figures of the
routed runs include. The trunk's layers (M5 to M7) are held by the routing
layer setting for clock nets, not by the rule.
