Survivors of the mutant check and the DR-2 clock gate check
===========================================================

The mutant check of signoff-3 caught 27 of its 30 mutants over all modules
and 20 of 20 in control logic, and it left three survivors. The RTL and
the draw stayed as they were. We gave mutant 12 a test that kills it, and
we proved mutants 25 and 29 equivalent to the RTL for every input that the
specification allows. The same draw then caught 28 of 30 (one more proved
equivalent by the check itself) and 20 of 20 in a run of ``signoff run
--only mutants`` on the testbench of commit 594e088, and again in
signoff-4 and signoff-5.

==========  ====================================================  =====================================
mutant      change (the check's note)                             outcome
==========  ====================================================  =====================================
12          ``rtl/ppe_cfg_cdc.sv:84``: ``busy <= 1'b0`` becomes   killed by the ``resets`` runs
            ``busy <= 1'b1``, so the crossing's busy flag is
            never set
25          ``rtl/ppe_reset_sync.sv:25``: ``!synced_n`` stuck at  equivalent for ``cfg_rst_n`` pulses
            1 in ``u_cfg_chain.rst``                              of 4 ``cfg_clk`` cycles or more
29          ``rtl/ppe_stream_port.sv:165``: ``beat_count ==       equivalent for ``rst_n`` pulses of
            11'd2047`` becomes ``== 11'd2043`` in                 8 ``clk`` cycles or more
            ``load_complete``
==========  ====================================================  =====================================

Mutant 12
---------

With ``busy`` stuck low, a new access simply starts again with the same
fields, which does no harm, so the bench never saw it. It matters only when
``cfg_rst_n`` abandons an access that is still waiting on the ``clk`` side.
The bench applied ``cfg_rst_n`` to register accesses only, and those finish
in a few cycles. The ``resets`` runs now also wait for the FFT phase, start
a twiddle read there (it waits about 1,000 cycles for the next stage
drain), apply ``cfg_rst_n``, and write ``NOISE_MIN`` in the first cycle
after the release (specification, Resets). The write must complete and
touch no table. On the RTL it waits 995 to 997 cycles for the abandoned
read and passes. On the mutant the next access starts over the pending
table request:

::

    seed 2: BENCH FAIL at 61377.939 ns: window after a register write that followed an
            abandoned twiddle read: window word 1 reads 0x00000001000000000000000000000000,
            written 0x00090008000700060005000400030003
    seeds 1 and 3: BENCH FAIL at 40910.240 ns: register port: no cfg_in_ack 2906 cfg_clk
            cycles after a read of 0x00001004

Mutants 25 and 29
-----------------

``tests/mutants/prove.sh m25`` and ``tests/mutants/prove.sh m29`` copy the
RTL twice, apply the one-line change to one copy, read both as the sign-off
reads them, cut both at the same untouched instances, and prove every
output equal in every cycle from registers at zero. Each also proves a
control change that the bench catches, and that proof must fail.

* Mutant 25 adds one cycle of chain reset at the release, when
  ``west_req`` is still low, so the chain's state machine cannot leave idle
  in either design. Under the specification's minimum ``cfg_rst_n`` of 4
  cycles (``m25_assumptions.sv``) abc pdr proves it in about 1 s. Without
  that assumption the proof fails on a one-cycle pulse, as it must.
* Mutant 29 raises ``load_complete`` four beats early, but that only moves
  ``processing`` while ``loading`` is still set, so ``STATUS.busy`` and
  every output stay the same. Plain pdr did not converge, so the proof is
  two k-induction steps under the minimum ``rst_n`` of 8 cycles
  (``m29_assumptions.sv``): on the RTL alone, bin 4094 never reaches the
  register file while a load is past its 2043rd beat, and then the mutant
  equals the RTL with that lemma assumed. The run takes about 50 s.

========================================  =============================================
command                                   last lines
========================================  =============================================
``tests/mutants/prove.sh m25``            mutant against the RTL under the assumption:
                                          PASS, without it: FAIL, control: FAIL,
                                          ``prove.sh m25: pass``
``tests/mutants/prove.sh m29``            proof A: PASS, proof B: PASS, control: FAIL,
                                          ``prove.sh m29: pass``
========================================  =============================================

The sign-off command keeps listing 25 and 29 as survivors, because its own
prover allows any input, such as a one-cycle reset pulse.

DR-2 clock gate check
---------------------

The check ``ppe_clock_gate_reset_check`` in ``tb/arosa_ppe_tb.sv`` records
the domain reset at each rising ``clk`` edge and whether the gated clock
rose with it, and asserts at the falling edge that the gate opened. It is
bound to every ``ppe_clock_gate`` in a white-box build only, because the
sign-off's design check rejects references into the design and ``bind`` in
the bench, and its netlists keep no ``ppe_clock_gate``. The sign-off's own
bench runs therefore do not execute it. ``make check_gates_in_reset``
(``tests/clock_gates/reset_open.sh``) builds the bench with the check twice
and runs the three ``resets`` seeds. On the RTL all three pass with the
check on. On a copy whose gate enable lacks the reset term it fails:

::

    [781] %Error: arosa_ppe_tb.sv:2492: Assertion failed in
    arosa_ppe_tb.dut.u_fft_core.u_apodizer_gate.u_reset_open: DR-2: ...: the clock gate
    stayed closed at a clk edge with its domain reset asserted

Coverage after these changes stays at 98.1% of lines and 97.1% of branches
(signoff-5).
