Hold margin at the fast corner
==============================

Runs back_05, back_06, back_09 and back_10 (``runs.csv``), on the scratch
floorplan with the SRAM pins on tracks.

The flow repairs hold at SS and FF with a 10 ps margin, since sign-off
extracts its own parasitics and a block's hold inside a flat top reads a few
ps worse than alone. After the first routed run the worst fast-corner hold
was 4.1 ps. All nine endpoints under the margin were scan inputs, each fed
from a register on a gated branch that is clocked about 30 ps before its
capture register:

::

  hold  fast  worst      1.7 ps  total        0.0 ps
  Startpoint: u_back_end.u_detector.noise[9]$_DFFE_PP_
  Endpoint: u_regfile.live_q_im[5]$_DFFE_PP_  (pin SI)

Hold repair reported that it could not reach the margin and added nothing on
these pins, although each had about 600 ps of setup slack. The flow now puts
one buffer in front of every endpoint that stays under the hold margin and
has at least 100 ps of setup slack. Nine buffers took the routed block from
4.1 to 10.0 ps.

The current RTL moved the worst hold to the register port chain, whose input
ports have a minimum delay of 0. Detailed routing then took 4 to 6 ps of the
margin that the global routes had shown, so hold is now repaired a second
time on the updated global routes, just before the detailed route.

=================================  ========  ========  ========  ========
                                   back_05   back_06   back_09   back_10
=================================  ========  ========  ========  ========
scan-in padding                    no        yes       yes       yes
second hold repair                 no        no        no        yes
hold at FF after routing (ps)      4.1       10.0      4.3       5.7
hold at SS after routing (ps)      36.6      33.7      26.3      30.0
setup WNS at SS after routing      -75.8     -76.1     -2.2      -0.5
=================================  ========  ========  ========  ========

The 10 ps margin is still not met after the detailed route (5.7 ps at
``cfg_out_rdata[1]``), and no repair runs on the extracted routes yet. The
remaining setup miss of 0.5 ps is on ``pk_ready`` into the peak port record
register, where a hold buffer of about 29 ps at SS sits on the path that the
peak port budget already leaves short.
