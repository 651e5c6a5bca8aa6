Row timing from the delivered models
====================================

The chip places eight instances in one row, abutted east to west
(Arosa-PPE integration notes, Abutment and the pin order). This run times
that row in the plain timer (OpenSTA) from the delivered Liberty models
alone: SS for setup and hold, FF for hold. It is ``make row_timing``,
which ``make signoff`` runs and CI does not. Figures: working checkout at
03f0772 on the routed block of release 1.2 (hand-off views as ``make
handoff`` builds them); the release run of 1.3 repeats them
(runs/signoff_12_release.rst).

Set-up
------

* Netlist (scripts/row_timing.py, written from the model check's wrapper):
  ``u_row0`` at the west end to ``u_row7`` at the east end. Each west-edge
  input of an instance takes its west neighbour's east-edge output, and
  each west-edge output drives the neighbour's east-edge input, with no
  wire: ``sb_out_valid``, ``sb_out_data``, ``sb_out_tag`` and
  ``cfg_out_req``, ``cfg_out_we``, ``cfg_out_addr``, ``cfg_out_wdata``
  forward; ``sb_in_ready``, ``cfg_in_ack`` and ``cfg_in_rdata`` back. The
  row's west and east ends, each instance's peak and scan ports, and the
  shared clocks, resets and scan enable are ports of the row.
* Constraints (constraints/arosa_ppe_row.sdc): ``clk`` at 781.25 ps and
  ``cfg_clk`` at 10 ns reach every instance's clock pin together, each on
  one net with no wire; 23 ps setup and 8 ps hold uncertainty; the block's
  functional mode (scan enable at 0, scan ports cut, crossings and resets
  bounded as in the block); 5% derates on the models' delays and none on
  their checks, which already carry the block's own.
* The row's ends and the peak ports take the specification's budgets
  (312 ps for the stream, 5 ns for the register port, 508 ps for the peak
  port, 0 ps for hold), counted, as the block's own constraints count them,
  from the clock's arrival at the block's reference register. That arrival
  is read from the hand-off netlist, SPEF and constraints of the corner
  (scripts/row_reference.tcl): the latest arrival for a launch and a hold
  capture, the earliest for a setup capture.

===========  ======  =====================================================  ========  ========
clock        corner  reference register (hand-off constraints)              earliest  latest
===========  ======  =====================================================  ========  ========
``clk``      SS      ``u_fft_core.u_tables.window_table_word[101]``         244.7 ps  292.7 ps
``cfg_clk``  SS      ``u_cfg_chain.west_wdata[13]``                         176.7 ps  206.0 ps
``clk``      FF      ``u_back_end.u_spectral.u_odd_im_low.partial[0][22]``  165.9 ps  193.0 ps
``cfg_clk``  FF      ``u_cfg_chain.east_rdata[17]``                         120.9 ps  139.2 ps
===========  ======  =====================================================  ========  ========

Links
-----

Every pair of neighbours gives the same figures, since the eight
instances share one model (ps):

========================  ===========  ========  =======  =======  ====================================
link                      clock        setup SS  hold SS  hold FF  worst path (setup; hold)
========================  ===========  ========  =======  =======  ====================================
stream forward            ``clk``      +310.1    +193.6   +80.8    ``sb_out_data[51]``;
                                                                   ``sb_out_data[16]``
stream back (ready)       ``clk``      +262.1    +272.2   +120.6   ``sb_in_ready`` to ``sb_out_ready``
register port forward     ``cfg_clk``  +9416.6   +257.6   +108.0   ``cfg_out_addr[22]``;
                                                                   ``cfg_out_wdata[27]``
register port back        ``cfg_clk``  +9488.4   +256.2   +113.2   ``cfg_in_rdata[6]``;
                                                                   ``cfg_in_rdata[13]``
========================  ===========  ========  =======  =======  ====================================

All 28 links (seven pairs, four links each) meet setup and hold.

Tolerated skew between neighbours
----------------------------------

With the east neighbour's clock late by d against the west one's, a
forward link gains d of setup and loses d of hold, and a link back the
reverse. Setup at SS and hold at the worse of SS and FF then bound d:

===========  ====================  ===================  ==========
clock        east earlier by       east later by        either way
===========  ====================  ===================  ==========
``clk``      120.6 ps (hold back)  80.8 ps (hold fwd)   80.8 ps
``cfg_clk``  113.2 ps (hold back)  108.0 ps (hold fwd)  108.0 ps
===========  ====================  ===================  ==========

So the chip's balance requirement for the row is a ``clk`` skew of at
most 80.8 ps, and a ``cfg_clk`` skew of at most 108.0 ps, between the
clock pins of any two neighbours, either way, on top of the 23 ps setup
and 8 ps hold uncertainty that the row already carries. Hold at FF binds
both.

Row ends and peak ports
-----------------------

=======================  ===================  ========  =======  =======
ports                    clock                setup SS  hold SS  hold FF
=======================  ===================  ========  =======  =======
west stream inputs       ``clk``              +181.6    +77.9    +27.5
west ``sb_in_ready``     ``clk``              +188.8    +118.2   +53.1
east stream outputs      ``clk``              +200.3    +71.1    +23.8
east ``sb_out_ready``    ``clk``              +147.9    +108.5   +36.3
west register inputs     ``cfg_clk`` +4751.8  +77.9     +25.7
west register outputs    ``cfg_clk`` +4653.8  +155.3    +61.6
east register outputs    ``cfg_clk`` +4584.4  +141.1    +56.4
east register inputs     ``cfg_clk`` +4734.6  +69.3     +25.2
``pk_ready``, all eight  ``clk``              +41.6     +37.8    +15.9
peak outputs, all eight  ``clk``              +28.4     +59.2    +25.1
=======================  ===================  ========  =======  =======

``pk_ready`` reads +41.6 ps here against +22.1 ps for its class in the
block's sign-off: the row loads the peak outputs with the specification's
12 fF and leaves ``pk_ready``'s driver without it, where the block's
constraints load every ``pk_*`` port (run record Hand-off models of
release 1.2, What was not run or is left open).

The bad input
-------------

``make row_timing_fault`` copies the SS model with the clock-to-out of
``sb_out_data[0]`` (rising, both of its arcs) 400 ps slower, more than the
forward stream link's 310.1 ps of setup slack, and times the row again
with it. The judgement failed as it must, on the seven forward stream
links (-46.9 ps each, from ``sb_out_data[0]``) and on the same pin at the
row's east end (-174.3 ps), and on nothing else.

Not run
-------

* The row is timed in the functional mode only; the scan ports are ports
  of the row and not chained.
* No wire joins neighbours, as the abutted pins need none; the clock nets
  have no wire either, so the skew above is the chip's whole allowance.
* The SRAM views are typical only, but no port arc passes through an SRAM
  (Arosa-PPE integration notes, Hand-off views).
