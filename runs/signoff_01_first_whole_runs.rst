First whole sign-off runs
=========================

Runs signoff-1 and signoff-2 (``runs.csv``): the whole sign-off command on
the routed block, at the RTL of the day. signoff-1 judged the flow run of
19:51, signoff-2 that of 21:12 with the RTL frozen at 4cdb41f.

signoff-1
---------

The layout checks passed at the first try: placement, macros, grid,
routing (no router violation), DRC and LVS, parasitics, clocks, corners and
the constraint checks. The function checks could not run, because an RTL
file was removed from the design list while the run read it. What failed on
the layout:

::

  fail port_buffers: 19 ports meet logic with no buffer or pad between: cfg_in_req, cfg_out_ack, cfg_rst_n, scan_in[0], ...
  fail hold/shift/SS: -0.06433 ns (at least 0), scan_in[13] to u_fft_core.g_half[1].u_crossbar.bank_wdata[257]$_DFF_P_/SI
  fail unlisted/func: 98 crossings with no [[crossing]] entry

The layout flow cut every path from ``scan_in`` as a false path, so hold
repair never saw the shift paths into the scan inputs. The stages behind
placement now keep the hold check of the scan inputs and cut only their
setup, which belongs to the 10 ns shift clock. Placement puts a buffer on
every input and output port. The crossings went into the sign-off
configuration, each with its reason.

Separately, the mutant check's first pass runs the bench on the RTL as
Yosys reads it, and there the workload failed from its first record. The
register file staged table words with ``staging[32*part +: 32]``, which
Yosys writes as a shift by a negative amount, so parts 1 and 2 of every
table word were stored as zero in that reading (Verilator and synthesis read
it as intended). Each part now writes a fixed slice.

signoff-2
---------

======================  ==================  ==================
figure                  signoff-1           signoff-2
======================  ==================  ==================
setup at SS (func)      +15.1 ps            +14.9 ps
hold, worst             -64.3 ps (shift)    +15.0 ps (FF)
ports without buffer    19                  0
unlisted crossings      98                  0
IR drop, worst rail     not run             1.10% (VSS)
mutants                 not run             pass
verdict                 FAIL                FAIL (bench, coverage)
======================  ==================  ==================

Every layout, timing and power check of signoff-2 passed. Its bench ran on
a testbench that was being extended while the run read it, and the
overflow run of that copy failed (``STATUS 0x0000000d still busy after the
stream ended``), which also failed coverage. The finished testbench, with
the tests for the surviving mutants, passes all runs; signoff-3 is the run
of the committed state.
