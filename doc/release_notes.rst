Arosa-PPE release notes
=======================

Release 1.0
-----------

Release 1.0 is the block as the sign-off run signoff-5 passed it: commit
8b1717d, built from a clean checkout by ``make signoff`` with the
sign-off command's release bars (``SIGNOFF_FLAGS=--release``), which also
demand that nothing stands open in ``signoff/pending``. Its figures equal
those that signoff-4 recorded in ``runs/signoff.csv``. The RTL is frozen
at commit 4cdb41f with two butterfly lanes, and the outline at a die of
154.17 x 308.34 um.

Views
~~~~~

``make handoff`` builds every view from the routed block into
``build/arosa_ppe/handoff/``. The integration notes say how each one is
made.

==================================  ==============================================================
view                                check on release 1.0
==================================  ==============================================================
GDS (``arosa_ppe.gds``)             sign-off DRC (no marker beyond a stock block's) and LVS
LEF abstract (``arosa_ppe.lef``)    pin check: 453 pins with the routed DEF's shapes and layers,
                                    size equal to the die
Liberty at SS, TT and FF            model check: 5,400 arcs, largest difference 1.16, 2.24 and
                                    2.40 ps against the block's own timing (limit 10 ps)
netlist (``arosa_ppe.v``)           sign-off equivalence with the synthesized netlist and with the
                                    RTL, gate-level bench runs
SPEF (``arosa_ppe.spef``)           the sign-off's own extraction, line for line
SDC, each mode and corner           read without warning in the plain timer on the netlist
pin order file                      pin check: every signal pin on its edge and in its place,
                                    174 chained pairs at equal offset and layer
==================================  ==============================================================

Each of the project's own checks is also seen to fail on a bad input by
``make check_faults``: the floorplan check on a moved outline, the pin check
on a moved pin, a swapped order and a wrong size, and the model check on a
model with one arc moved by 20 ps.

Known limits
~~~~~~~~~~~~

* The SRAM views are typical only. Every SRAM path, the worst hold slack of
  the block (15.0 ps at FF, at the bank address pins), the SRAM power
  (98.5 of the 118.0 mW) and the IR drop are estimates.
* Setup margin at SS is 14.9 ps, set by the ``pk_ready`` input, which the
  specification lists as a known risk. The units' arithmetic keeps 19 to
  27 ps (run record Timing and power margins of the signed-off block).
* The block has 98,356 placed cells against the plan's 82,000, mostly in the
  spectral stage.
* At two lanes a sub-band takes 16,757 cycles, more than eight stream
  positions, so the default stream order stalls the row about 373 cycles a
  round. A scan still clears in about 0.84 ms.
* The flow's own extraction leaves the cut resistances out. Its worst
  slacks read 2.0 ps (setup at SS) and 0.5 ps (hold at FF) away from the
  sign-off's, and single port times up to 10.6 ps. The hand-off SPEF and
  the models have the cut resistances.
* OpenSTA stopped while timing a wrapper of the SS model from ``pk_ready``
  on, so the models were not cross-checked in that timer for every port.
* The LEF abstract carries no antenna figures, and no scan order file is
  delivered.
* The sign-off's mutant check keeps mutants 25 and 29 as survivors. They
  are proved equivalent to the RTL only for resets of the specification's
  minimum length (run record Survivors of the mutant check and the DR-2
  clock gate check).
* The DR-2 check that every unit clock gate is open in reset runs in a
  white-box build of the testbench (``make check_gates_in_reset``), not in
  the sign-off's own bench runs.
* The sub-band figure (16,757 cycles) is the larger of the first-beat and
  last-beat intervals over held pairs, because the skid buffer accepts the
  next sub-band's first beat early.
* The equivalence job against the RTL cannot name a fault that synthesis
  itself makes. Such a fault ends as no answer after several minutes, which
  fails the check without a trace.
* The clock trunk is routed at double spacing and minimum width, and the
  unit clock gates sit three to five levels down the tree rather than
  driving clusters. Insertion and skew are within their limits.
