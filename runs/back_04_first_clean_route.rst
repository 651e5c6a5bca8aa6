First clean route of the main flow
==================================

Runs back_11 and back_12 (``runs.csv``), on the placed checkpoint of the
main flow with the SRAM origins on the M4 pitch and the current RTL.

With the SRAM pins on tracks, the clock tree, routing and finishing stages
ran through to the GDS on the main checkpoint. The router left no violation,
and setup and hold were met at both corners. The fast-corner hold after the
detailed route was 6.2 ps, under the 10 ps hold margin of the flow, because
the detailed routes differ from the global routes on which hold had been
repaired. The routing stage now repairs hold once more on the extracted
routes and routes the changed nets again. That added 842 hold buffers and
about 7 s.

==================================  ===========  ===========
figure (SS setup, SS and FF hold)   back_11      back_12
==================================  ===========  ===========
setup WNS at SS (ps)                14.9         14.9
setup TNS at SS (ps)                0            0
hold at SS (ps)                     28.7         39.6
hold at FF (ps)                     6.2          13.8
router violations                   0            0
global route overflow               33           33
design area (um2)                   30,053       30,119
route stage runtime (s)             68           75
==================================  ===========  ===========

The clock check on the final database:

::

  clock     sinks earliest_ps  latest_ps    skew_ps   buffers  verdict
  clk       15555      257.9      299.9       41.9       564  pass
    earliest u_stream_port.fifo_data[1][34]$_DFFE_PP_/CLK
    latest   u_fft_core.g_half[0].g_bank[1].u_bank.u_ram/clk
  cfg_clk     269      172.3      181.8        9.4        24  pass

The insertion delay is within the 330 ps budget of the clocking plan and the
skew within the 60 ps limit. The latest sink is an SRAM clock pin, only
1.4 ps after the latest register, and the registers alone spread over
40.5 ps, so the SRAM pins hung on the register leaves add almost nothing to
the skew. In a scratch reading of the same database, the registers at the
stream and peak ports were between 9.3 ps before and 13.6 ps after the mean
arrival at SS. The trunk rises from the clock pin in the west channel, with the
root buffer next to the pin and the next level at mid-height of the
channel. The four unit clock gates sit three to six levels down the tree,
each driving two to five tree buffers, so they are not the cluster drivers
that the plan describes. The 588 SLVT tree buffers are 0.6% of the 101,609 cells (fill,
taps and SRAMs not counted).

The clock check was also run on the placed database, where it failed as it
should (no clock tree, every clock net unrouted), and on the database after
the clock tree, where it failed on the unrouted tree nets. The GDS merge
stopped with a list of four cells when the SLVT cell layouts were left out.

Not run
-------

The sign-off command was not run on this database, since its configuration
reads the main flow's ``final.def``, which this scratch run does not write.
Clock pin slew was not measured at the typical corner, and the tree
builder's own figure is 46.5 ps at SS at the registers. The SDC sets no
clock-path slew limit, so the clock check does not read slews.

The finishing stage's own check that every row site holds a cell has not
been seen to fail. On the bad inputs tried (fillers of one site left out,
fillers of one Vt left out) the filler placement stopped first with an
error of its own.
