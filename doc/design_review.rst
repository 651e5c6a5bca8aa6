Arosa-PPE design review
=======================

The architecture plan was reviewed before design work, from the
requirements and the plan alone. Each finding below came with a concrete
case that fails, and the plan and the specification were changed before any
RTL was written. A second review of the changed plan found cases R-1 to R-5.
The last column names the test that covers each case, as a bench run
(``+test=NAME``) or a layout check. This table does not record results,
which stand with the runs. Every run named here passed in the sign-off run
signoff-5 of release 1.0. The ``overflow`` run failed in signoff-2, which
read a copy of the testbench that was still being extended.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - ``pk_ready`` rises and the collector takes a record at the next
       edge, but the block sees ready one flop later, so the same record is
       sent twice. Advancing without looking loses one when ready falls.
       ``sb_out_ready`` alike.
     - high
     - Both ready inputs drive only the load enables of a two-entry output
       slice at their pins. ``sb_in_ready`` is a register backed by a
       two-entry skid buffer.
     - Bench run ``backpressure`` (seeds 1 and 2) with random ready on
       both outputs, checking each record and beat exactly once. Sign-off
       timing of the ``pk_ready`` path.
   * - DR-2
     - ``rst_n`` falls during a load with 100 peaks queued and ``pk_ready``
       low. The closed detector gate keeps the list's write pointer and the
       threshold while the interpolator clears its read pointer, and 100
       stale records follow the release.
     - high
     - The domain's synchronized reset is ORed into every clock gate
       enable.
     - Bench run ``resets``, whose seeds 1 to 3 apply ``rst_n`` in each
       of the three phases with records held in the peak list. The
       testbench's check ``ppe_clock_gate_reset_check``, bound to every
       ``ppe_clock_gate`` in a white-box build, asserts that the gate
       passes every ``clk`` edge at which its domain reset is asserted
       (``make check_gates_in_reset``). It passes on the RTL and fails on a
       copy of the gate without the reset term.
   * - DR-3
     - ``pk_ready`` low for 25,000 cycles. A sub-band with 300 peaks fills
       the list, its closing record finds no room, and the next sub-band is
       lost too. The collector never sees either end.
     - high
     - One entry is kept for the closing record. A peak is stored only
       while two entries are free, and a spectral phase waits for a free
       entry.
     - Bench run ``overflow`` with the ``dense_peaks`` case and a long
       ``pk_ready`` stall, checking one closing record per sub-band with
       the right dropped count.
   * - DR-4
     - The absorption phase follows the tag, so p0, p1 and the seeds change
       every sub-band. Ten writes per sub-band through the chain take
       about 32 us per round of eight instances against a 12.8 us round,
       and a write can land in mid-pass.
     - medium
     - Software writes the global polynomial and ``Q`` once. The block
       forms p0, p1 and the seeds from the tag. The live set is latched at
       the first beat.
     - Bench run ``workload`` (two absorption sub-bands at tags 272 and
       280 against the model) and bench run ``registers`` (coefficient
       writes during a pass).
   * - DR-5
     - ``rst_n`` falls just before an edge in mid-load. With asynchronous
       assertion the control flops clear while ``sb_in_ready`` still reads
       1, so the sender counts a beat that the block drops. The register
       port behaves alike.
     - high
     - Both resets are asserted through the synchronizer, and the handshake
       outputs clear one cycle before the rest of the domain. The
       specification gives the timeline and the minimum lengths.
     - Bench run ``resets`` (seeds 1 to 3), each reset alone and together
       at minimum length, at every phase of a beat and of a register
       access, with an access in the first cycle after release.
   * - DR-6
     - A running threshold moved by the mean of the bins below it can only
       fall. On a noise-only sub-band it drops below a tenth of the noise
       mean within about 250 cycles, and every noise maximum becomes a
       peak.
     - high
     - The loop moves a noise level ``N``, and the compare uses
       ``N x 2^K`` with ``K`` a register. ``N`` starts every sub-band from
       a register and holds when no bin is below.
     - Bench run ``noise`` with the noise-only and rising-floor cases. The
       peak count on noise alone stays near zero.
   * - DR-7
     - A busy instance holds its next beat at the west input for about
       8,400 cycles, and all traffic to the instances east of it waits.
       With contiguous tag ownership the row takes about 4.2 ms.
     - medium
     - Integration rule that an instance's sub-bands are at least six
       positions apart in stream order. The default mask takes
       ``tag[2:0]``.
     - Bench run ``workload`` in the row's round-robin order with
       forwarded beats in between, measuring ``subband_cycles``.
   * - DR-8
     - Peaks of one sub-band drain while the next one loads, and the
       interpolator takes the new tag for ``f``, so ``m/z`` is off by
       eight sub-bands.
     - medium
     - A tag queue, pushed at each spectral start and popped with the
       closing record. Records carry the tag.
     - Bench run ``backpressure``, whose ``pk_ready`` is high in about a
       fifth of the cycles with stalls of up to 3,000 cycles, so records
       drain behind the next load, checked against the model.
   * - DR-9
     - Macros wall off the centre line up to about 254 um, and the path
       from a south clock pin to the north-east port registers is about
       375 um. A default RVT tree with one ICG level gives about 460 ps at
       SS against the 380 ps limit.
     - medium
     - Planned tree with its trunk in the west channel on M5 and M7 under
       a non-default rule, SLVT tree buffers, ICGs as cluster drivers and
       the SRAM clock pins on the register tree. Budget 330 ps. As built,
       the trunk rule is double spacing at the minimum width and the ICGs
       sit three to five buffers down the tree. Since release 1.1 each SRAM
       hangs on a tap two or three levels up its branch, inside the 60 ps
       skew (Arosa-PPE floorplan, clocking and power, Clocking).
     - Clock check (``make check_clock``) on every routed run at SS, and
       the SLVT share check (``make check_slvt``).
   * - R-1
     - Beats lost in the reset of one instance misalign the sub-bands of
       an instance further east for good, since the stream has no start
       marker.
     - high
     - A matching beat whose tag differs from a partly loaded sub-band's
       tag restarts the load (specification, Input beats).
     - Bench runs ``restart`` and ``resets``.
   * - R-2
     - In absorption mode the clamped bins enter the mean as zeros, and the
       noise level can fall to zero.
     - high
     - Clamped bins are left out of the mean, ``NOISE_MIN`` floors ``N``,
       and ``N`` has 8 fraction bits.
     - Bench run ``noise`` with the ``absorption_noise`` case.
   * - R-3
     - Sub-bands without peaks behind a stalled peak port each push the
       tag queue, which overflows while the peak list still has room.
     - high
     - A spectral phase starts only when the peak list and the tag queue
       both have room.
     - Bench run ``overflow`` with the ``quiet`` case.
   * - R-4
     - New calibration values written for the next scan are applied to the
       peaks of the previous sub-band that are still draining.
     - medium
     - Two calibration sets. The set number travels in the tag queue, and
       a write to a set in use is dropped and flagged.
     - Bench run ``threshold`` with the ``calibration`` case (a write to
       the set in use between sub-bands), and bench run ``registers`` (a
       write to the set in use and to the idle set during a pass).
   * - R-5
     - A register port access to the twiddle or window table during
       processing has no defined outcome.
     - medium
     - The datapath has priority, and a table access waits for a free
       cycle (at most one FFT stage in magnitude mode and the 2,048 cycles
       of the spectral phase in absorption mode). Tables change only
       between sub-bands.
     - Bench run ``registers``, with table reads and writes in the
       spectral phase of a pass.

Review of the release 1.2 plan
------------------------------

The plan to gate the free registers (architecture plan, Release 1.2) was
reviewed in the same way before any change. It found the three cases
below. It also worked through and found sound: an enable turned into a gate
keeps cycle behaviour outside reset, a nested gate still sees the reset,
``scan_en`` on every test enable opens every gate in shift, and a gate that
replaces an enable multiplexer and a leaf buffer costs neither area nor
insertion.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-10
     - A register read is in flight, ``clk_ack`` is high and the
       ``cfg_clk`` side is still to take ``response_data`` when
       ``rst_n`` falls. A reset ORed into the gates of ``response_data``
       and ``access_rdata``, which have no reset, loads the other branch
       of their multiplexers and returns a wrong word.
     - high
     - Synthesis infers each gate with its registers' own load
       condition, which holds a reset term only where the registers have
       one. The unit gates keep their reset term (DR-2) and drive no
       register that must hold through reset. Three unit gates took their
       enable from busy flags behind themselves, and those 21 registers
       now run on the free clock.
     - RTL assertion ``response_held`` with ``make check_response_hold``
       (the RTL passes and a copy whose reset opens both loads fails);
       ``make check_read_reset``, register reads with an ``rst_n`` pulse
       in each clk cycle of the crossing on the RTL and the routed
       netlist, and the same planted copy failing; the locked bench's
       ``resets`` runs on the gated netlists in the sign-off's gatesim
       check; ``make check_clock_gates`` on the routed netlist.
   * - DR-11
     - Port budgets count from the register nearest the mean clock
       arrival. Gating moves the mean and the reference pin, while the
       66 registers behind ``pk_ready`` stay where they are, so the
       ``pk_ready`` setup and the ``cfg_in_`` hold lose their margin.
     - medium
     - Every trial reads the reference pin and each port class's register
       arrivals (``scripts/port_reference.tcl``). The ECO on the routed
       block resolves the constraints with the sign-off's reference
       registers over all three corners, gives the buffers and inverters
       on input paths their SLVT twins where that helps setup, picks the
       cell of each leaf buffer of the ``pk_ready`` class for the best of
       its setup and hold margins, and pads short port hold at the pin
       nearest its endpoint that has setup to spare.
     - ``make port_reference`` in every run; the sign-off slack of the
       ``pk_ready`` and ``cfg_in_`` classes (``make timing_classes``).
   * - DR-12
     - Clock and register power falls to 70% of the whole workload if the
       table load window alone is cut, since that window is 77.6% of the
       run, while streaming power could stay high.
     - medium
     - The main target is the streaming window, from the bench's
       ``FIGURE load_end_ns`` to the end, against release 1.1 over the
       same window (at most 85%). The whole run keeps its 70% bound.
     - ``make signoff`` runs the power check over both windows
       (``signoff/arosa_ppe_stream.toml``), and ``make power_groups``
       splits both by group and unit.

Review of the release 1.4 plan
------------------------------

The plan for the compact derivative (architecture plan, Release 1.4: the
compact derivative) was reviewed in the same way before any change. It
found the five cases below. The runs named in the last column are those of
the release 1.4 job; their figures stand in the run records
``runs/compact_01_outline.rst`` and ``runs/compact_02_closure.rst`` and in
the release run's record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-13
     - The release 1.3 netlist on a core of 139.86 x 279.72 um is at
       66.65% utilization. The utilization script and the floorplan check
       hold every build to the 58% start +1 (``CORE_UTIL`` 0.58), so both
       fail by 7.65 points, and CI runs the floorplan check on every
       landing.
     - high
     - The 58% start stays the released level's. Each level states its
       start in ``flow/levels/LEVEL.mk`` (``CORE_UTIL``): 0.58 for
       ``arosa_ppe``, 0.6665 for ``arosa_ppe_compact``, the release 1.3
       netlist on the derivative's outline. ``scripts/utilization.tcl`` and
       ``scripts/check_floorplan.tcl`` read it.
     - ``make check_util`` and ``make check_floorplan`` for each level;
       ``make check_floorplan_moved`` (a die grown by one site and one row,
       and a netlist grown by 4,000 decaps, both made from the level's own
       DEF and netlist) fails for each level.
   * - DR-14
     - The fault tests edit literals of the released outline
       (``DIEAREA ( 0 0 ) ( 154170 308340 )``, ``SIZE 154.17 BY 308.34``),
       so on the derivative their bad copies equal the good ones; the
       build folder follows the top module, so two levels write one
       folder; CI names ``signoff/arosa_ppe.toml`` and
       ``build/arosa_ppe/5_place.def``; north pins derived anew would move
       the released DEF.
     - medium
     - ``LEVEL`` names the level apart from ``DESIGN_TOP``: build and check
       folders, sign-off configuration, feed points, outline, pin order
       file and start follow it. The bad copies read the outline and pin
       shapes from the level's own DEF and abstract. Each level keeps its
       own pin order file; ``flow/arosa_ppe.pin_order`` is unchanged. The
       hand-off views take the level's name, and the derivative's cell is
       renamed in each view.
     - ``arosa_ppe`` rebuilt after each change of the flow: final DEF and
       netlist byte for byte those of ``signoff-12``, GDS equal but for
       header dates (``scripts/gds_compare.py``), and the release run;
       ``make check_faults`` for both levels.
   * - DR-15
     - In the routed release the north band holds 6,990 um2 of cells on
       15,254 um2 of rows (46%). On the example outline its rows shrink to
       about 10,270 um2 (68%) against ``PLACE_DENSITY`` 0.70, while the
       channels reach about 62% and 57%; a single density figure hides
       it.
     - medium
     - Densities are read per region at the first placement and after
       repair (``make region_density``, regions found from the macros by
       ``flow/regions.tcl``). The placer already moves the spectral stage's
       bank-facing registers into the channel tops: at the first placement
       the band read 59.7% and both channels 60%, so no unit had to be
       moved by hand.
     - Region densities at placement and after repair in
       ``runs/compact_01_outline.rst``, with the layout picture.
   * - DR-16
     - CI took 1,664 s in ``ci-6`` with the flow (504 s) and the layout
       checks (1,159 s, 8 jobs) as its longest chain; a second level asks
       for 28 job slots on 15 cores.
     - medium
     - The function checks run once for both levels; each level's chain
       (flow, early sign-off, equivalence, floorplan, layout) runs beside
       the other's, with 5 jobs for the function checks and 2 and 5 for
       each level's early and layout sign-off.
     - The two-level CI run on a clean clone, with each step's time in the
       runs table (``ci-7``).
   * - DR-17
     - The clock trunk rises the west channel beside the unchanged 172.8 um
       bank columns; only its eastward run shortens, from about 114 to
       105 um, so insertion falls by a few ps at most.
     - low
     - Insertion and skew are planned as in release 1.3, with no margin
       taken from the clock. The trunk, SRAM taps and gates as cluster
       drivers are unchanged.
     - ``make check_clock`` on the derivative at SS.

Review of the release 1.5 plan
------------------------------

The plan for spare cells and decap in the base layers of both levels
(architecture plan, Release 1.5: spare cells and decoupling in the base
layers) was reviewed in the same way before any change. It found the four
cases below and recomputed the cluster size, the empty row areas, the power
densities and the spare flops' clock power without finding a fault. The
runs named in the last column are those of the release 1.5 job
(``runs/spares_01_plan.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-18
     - A spare ``SDFHx1`` made at the floorplan stops the scan swap, which
       takes no scan flop; a plain spare flop swapped later loses its
       fixed place; a spare with its clock tied stops the stitch and
       leaves 142 flops off the chains; the restitch removes a spare buffer
       or inverter whose output net has no other pin.
     - medium
     - Spares are made after the scan swap and before the first global
       placement (``flow/spares.tcl``), fixed, with the gates' outputs on no
       net. Spare flops take ``clk``, D tied low and SE on ``scan_en``, and
       the stitch and restitch put them on the chains. An ECO that uses one
       bypasses the freed flop in its chain.
     - ``make check_floorplan`` on both levels (every flop on a chain),
       ``make check_spare_reach`` (every ``spare_*`` fixed where the plan of
       the placement stage put it), ``make check_scan_chains_bad``.
   * - DR-19
     - Reach had no metric. In a 32.4 um channel a die-wide 20 um grid
       leaves one column 12.4 to 20 um from a row edge for 38% of its
       offsets, so cells at the far edge are 19 to 22 um from a spare.
     - medium
     - Reach is the Manhattan distance from a placed cell's centre to the
       nearest spare of each type, at most 20 um. Grid columns are laid from
       each region's own row edges (two columns at a quarter and three
       quarters of a channel); the north band takes a diagonal grid, and
       a cluster goes wherever a row point is still over 19 um away.
     - ``make check_spare_reach`` prints the worst cell on both levels;
       ``make check_spare_reach_bad`` (one west channel cluster removed)
       fails.
   * - DR-20
     - ``XOR2xp5`` is on the flow's don't-use list, which bars the
       fractional-drive cells from this block's long wires, and a spare
       drives up to 20 um of ECO wire.
     - low
     - The mix takes ``XOR2x1``. The spare script stops on a mix cell that
       the don't-use list matches.
     - ``make check_spare_reach`` fails on a spare whose cell the don't-use
       list matches.
   * - DR-21
     - The utilization script links the synthesized netlist and reads only
       the DEF's head, so spares added in layout are never counted.
     - low
     - ``scripts/check_floorplan.tcl`` adds the spares' area from the placed
       database and ``scripts/utilization.tcl`` from the DEF's components,
       and both print count, area and utilization against the start plus
       one point.
     - ``make check_floorplan`` and ``make check_util`` on both levels;
       ``make check_floorplan_moved`` (grown netlist) fails.

Found after the reviews
-----------------------

These cases came up later, from the model, from working through the
specification, from the lane count of the first synthesis, from the model
check of release 1.5 and from the ports of release 1.5. None changes the
architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - L-1
     - A step-rotation chain component that reaches 2^23 wraps to -2^23,
       and every later odd rotation of that chain is wrong.
     - high
     - Chain components saturate at 24 bits (specification, Spectral
       stage).
     - The model's rotation test with random ``p1`` and ``p2``.
   * - L-2
     - With a mask that gives an instance a single tag, consecutive own
       sub-bands share a tag, so a restart never happens and lost beats
       leave the instance misaligned.
     - low
     - None. The row needs 64 tags per instance, so a single-tag mask is
       not a working configuration, and the integration notes ask for the
       default mask or one like it.
     - Not tested.
   * - L-3
     - At the two lanes that were built, a sub-band takes 16,528 cycles,
       more than the 16,384 cycles of the eight stream positions that the
       default mask leaves. The row stalls for 144 cycles in every round of
       eight sub-bands.
     - low
     - None in the design. A scan's 64 own sub-bands still clear in about
       0.83 ms against the 1 ms budget, and the specification states the
       spacing of nine positions at two lanes (Input beats).
     - ``make check_held_beat``, case ``period``, measures the period with
       own sub-bands back to back at two and four lanes. The stall of a
       whole row is not simulated, since the bench holds one instance.
   * - L-4
     - With spare flops in the chains (DR-18), four chains of the block and
       one of the derivative start at a spare flop whose ``D`` is tied
       low. The model writer leaves ``scan_en`` free, and there the timer
       keeps the library's unconditional ``SI`` setup check, which the
       shift mode drops for the check of ``!D * SE``: the SS model of the
       block read ``scan_in[7]`` setup 10.79 ps stricter than the block,
       over the model check's 10 ps.
     - low
     - Each scan input's arcs come from a model written with ``scan_en``
       at 1, the only mode in which a scan input is timed
       (``flow/handoff_liberty.tcl``; ``runs/handoff_03_spare_scan_arcs.rst``).
     - ``make check_models`` on both levels in signoff-23: 5,400 of 5,400
       arcs, scan inputs within 0.17 ps on the block; it failed on the
       first release run, signoff-22.
   * - L-5
     - The input grants ``sb_in_ready`` a cycle ahead into an in-order
       FIFO. With the banks busy, a forwarded beat taken right behind the
       first beat of the next own sub-band waited until the banks were
       free: 14,482 cycles at two lanes, 8,338 at four, where at most 3
       are allowed.
     - high
     - A held own beat drops ``sb_in_ready``, so the input takes at most
       one beat behind it, and a forwarded beat behind it goes east at
       once (``ppe_stream_port``).
     - ``make check_held_beat`` at two and four lanes; it fails on the
       release 1.5 RTL and on a copy without the pass.
   * - L-6
     - A write whose ``cfg_in_ack`` rose after E3 of an ``rst_n`` pulse was
       lost: the crossing kept the acknowledge but the register file had
       returned to reset values. A part 3 write run again after release
       took parts 0 to 2 from the cleared staging register, and the SRAM
       kept the wrong word.
     - high
     - An acknowledged write whose request is held at the reset is applied
       again at every reset edge. Each clk reset starts an epoch that the
       ``cfg_clk`` side stamps on each access; the staging register keeps
       its parts with their epoch, and a part 3 write takes them only with
       that epoch (``ppe_cfg_cdc``, ``ppe_cfg_chain``, ``ppe_regfile``).
     - ``make check_read_reset``: write, staging and part 3 sweeps at
       ``cfg_clk`` 1.1 ns and 10 ns; they fail on the release 1.5 RTL and
       on copies without the replay or the access's epoch.
   * - L-7
     - The clock check read the flow's own extraction, which counts every
       via as a short: clk insertion 3.1 ps and skew 1.7 ps away from the
       parasitics that the block is signed off on.
     - medium
     - ``make check_clock`` reads the hand-off SPEF, which has the cut
       resistances.
     - ``make check_clock_cross`` against the plain timer on the hand-off
       views; ``make check_clock_cross_fault`` fails on the flow's own
       extraction.
   * - L-8
     - A part 3 write requested before two ``rst_n`` pulses in a row,
       still waiting at the second, stored zeros below part 3: the
       one-bit epoch came round to the write's own at the second reset,
       where the staging parts of the epoch before were cleared.
     - high
     - The epoch is a four-bit Gray count, and the staging register keeps
       its parts through any number of resets with their epoch and the
       resets seen since. Parts that have seen 15 resets are cleared, so no
       epoch comes round to theirs, unless the access requested now has
       started with their epoch (``ppe_cfg_cdc``, ``ppe_cfg_chain``,
       ``ppe_regfile``).
     - ``make check_read_reset``: two pulses swept through reads, writes
       and staging parts (1, 8 and 32 ``clk`` cycles apart) and part 3
       writes (14 gaps of 1 to 48 cycles), a train of 20 pulses behind a
       part 3 write, parts written before 1 to 48 pulses; the two-pulse
       part 3 sweep fails on the release 1.6 RTL and netlist, and each
       sweep on its planted copy.
   * - L-9
     - An SRAM clock tap whose step up its branch slowed a tree net by
       more than 3 ps stayed low even where the SRAM was then later than
       every register, so that SRAM pin set the latest arrival: the
       derivative's ``clk`` skew read 61.5 ps against 60 (signoff-37).
     - medium
     - A tap step is kept when it slows its net by less than the SRAM's
       lead over the latest register (``flow/cts_tree.tcl``); the tap
       report ends with the SRAM pins' spread.
     - ``make check_clock`` in ``make signoff``: 54.8 ps on the derivative
       and 47.1 ps on the block in signoff-40; it failed on release 1.7's
       derivative.

Checked and found sound
-----------------------

The reviews recomputed the following and found no fault:

* With an odd read-to-write latency the bank map gives sixteen distinct
  banks in every cycle of all twelve stages, and one twiddle word serves
  every cycle.
* The window needs one word every four beats.
* The 2x32-bit points cannot overflow, since the largest component is about
  4096 x sqrt(2) x 2^17 = 7.6e8.
* The cycle budget closes at 10,416 cycles for four lanes and 16,560 for
  two (specification, Cycle budget). The built RTL takes 16,528 cycles at
  two lanes against the 17,688 allowed, and 10,384 at four against
  11,544.

Three points needed no fix but shape the floorplan. The chip's M8 strap
pitch decides the IR drop, so 40 um is fixed as the integration assumption.
The peak list cannot stand above the twiddle SRAM on the centre line. Bank
reads for the spectral stage must be registered at the top of each channel,
because an unregistered read from the bottom bank takes about 750 ps.
