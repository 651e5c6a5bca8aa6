Arosa-PPE microarchitecture
===========================

The RTL is split into three parts that meet at a few narrow interfaces. The
FFT core owns the sixteen banks, both tables and the butterfly lanes. The back
end owns the spectral stage, the detector, the peak list, the interpolator and
the peak port. Control owns the top level, the stream port, the register
port, the register file, the crossings and the resets. Names of files and
modules start with ``ppe_``, one module per file in ``rtl/``.

The block is built with ``LANES`` = 2, chosen at the first synthesis (run
record Lane count at the first synthesis), so each bank half has one lane.
The read-to-write latency of a butterfly group is ``L`` = 9 cycles
(``LATENCY`` in ``ppe_fft_sequencer``). The whole design is synthesized and
laid out as one flat level, so the hierarchy below exists in the RTL only.

Common wrappers
---------------

================================  =============================================
module                            use
================================  =============================================
``ppe_sram_256x64``               bank or peak list (``fakeram_256x64``)
``ppe_sram_256x128``              window or twiddle table (``fakeram_256x128``)
``ppe_clock_gate``                unit clock gate (ICG, enable ORed with reset,
                                  test enable on ``scan_en``)
``ppe_sync``                      two-flop synchronizer
================================  =============================================

There are four unit clock gates: ``u_apodizer_gate`` and ``u_lane_gate`` in
the FFT core, ``u_spectral_gate`` (spectral stage and detector) and
``u_interpolator_gate`` in the back end. The banks, crossbar, sequencer,
tables, peak list and control run on the free clock.

SRAM read data appears one cycle after the address, and is unknown in a cycle
after ``ce`` was low. It is registered next to the macro before any logic
(clock to output is 218 ps of the 781 ps period).

Resets
------

Control synchronizes each reset input and distributes, per domain, two
active-high synchronous resets: ``port_rst`` for the handshake output
registers and ``rst`` for everything else (one edge later on assertion, the
same edge on release).

FFT core (``ppe_fft_core``)
---------------------------

Submodules: ``ppe_apodizer``, ``ppe_fft_sequencer``, ``ppe_crossbar`` (one
per bank half), ``ppe_butterfly`` (one lane), ``ppe_tables`` (window and
twiddle SRAMs with their arbitration), and the sixteen bank instances. The
apodizer and the lanes multiply with ``ppe_fft_multiplier`` on radix-4 Booth
digits from ``ppe_fft_booth``, and leave the products in carry-save form to
be summed in the next stage.

=====================  ====  =======  ===========================================
port                   dir   bits     meaning
=====================  ====  =======  ===========================================
``clk``                in    1        ``clk``
``rst``                in    1        domain reset
``scan_en``            in    1        clock gate test enable
``ld_valid``           in    1        a sub-band beat is offered
``ld_first``           in    1        with ``ld_valid``: this beat is beat 0
                                      (a start or a restart)
``ld_data``            in    64       two samples
``ld_ready``           out   1        the core takes the beat this cycle
``fft_done``           out   1        level: FFT finished, waiting for ``spec_go``
``spec_go``            in    1        pulse: start reading bins
``bin_valid``          out   1        a pair of bins
``bin_index``          out   12       processing index ``i`` of the even bin
``bin_even``           out   64       bin of index ``i`` (re ``[31:0]``, im ``[63:32]``)
``bin_odd``            out   64       bin of index ``i+1``
``phase``              out   2        0 idle or loading, 1 FFT, 2 spectral read
``tw_req``             in    1        back-end twiddle read (not during FFT)
``tw_addr``            in    8        twiddle word
``tw_data``            out   128      word read, two cycles after ``tw_req``
``tbl_req``            in    1        register port table access (level, held
                                      until ``tbl_ack``)
``tbl_twiddle``        in    1        1 twiddle, 0 window
``tbl_we``             in    1        write
``tbl_addr``           in    8        word
``tbl_wdata``          in    128      word to write
``tbl_ack``            out   1        pulse: access done
``tbl_rdata``          out   128      word read, valid with ``tbl_ack``
=====================  ====  =======  ===========================================

``ld_ready`` is low from the 2,048th beat until the last bin pair has been
read (``bin_valid`` for ``bin_index`` 4094). A beat with ``ld_first`` restarts
the load at beat 0 even in mid-load. ``bin_valid`` comes in 2,048 consecutive
cycles after ``spec_go``.

Lane ``l`` sits in bank half ``l / (LANES / 2)``. Each crossbar half holds the
read muxes of its own lanes and the far muxes of the other half's lanes. Bank
reads are registered at the macros, after the muxes and again in the lane,
and write data once in the crossbar, so a far point has a full cycle to cross
the middle. A butterfly takes two stages for ``W x B`` (carry-save products,
then their sums) and a third for ``A + P`` and ``A - P``.

Back end (``ppe_back_end``)
---------------------------

Submodules: ``ppe_spectral`` (magnitude, absorption rotation and seeds),
``ppe_peak_detector`` (threshold loop, peak rule, log2), ``ppe_peak_list``
(queue in a ``ppe_sram_256x64``), ``ppe_tag_queue``, ``ppe_interpolator``
(Gaussian fit, divider, calibration), ``ppe_peak_port`` (output slice).
The spectral stage builds its products from ``ppe_spectral_product`` (partial
products by digits over two cycles) and the odd-bin step rotation in
``ppe_spectral_step``. Magnitude and absorption mode share the same bin
multipliers, because a sub-band has one mode. The detector takes its
logarithms from ``ppe_log2`` (two cycles), and the interpolator has a radix-4
divider (``ppe_divider``) and an iterative multiplier
(``ppe_interp_multiplier``, one byte a cycle).

========================  ====  =======  ===========================================
port                      dir   bits     meaning
========================  ====  =======  ===========================================
``clk``, ``rst``,         in    1        clock, resets, clock gate test enable
``port_rst``,
``scan_en``
``fft_done``              in    1        from the core
``spec_go``               out   1        pulse: seeds loaded, peak list and tag
                                         queue have room
``bin_*``                 in             from the core
``tw_req``, ``tw_addr``   out            twiddle reads (seeds and even-bin rotation)
``tw_data``               in    128
``live_tag``              in    9        live set of the sub-band in the banks,
``live_mode``             in    1        stable from ``fft_done`` until ``spec_go``
``live_k``                in    4        (latch what is needed at ``spec_go``)
``live_noise_init``       in    32
``live_noise_min``        in    32
``live_c0``               in    32
``live_c1``               in    32
``live_c2``               in    32
``live_q_re``             in    24
``live_q_im``             in    24
``live_cal_set``          in    1
``cal_a0``, ``cal_b0``    in    32       calibration registers
``cal_a1``, ``cal_b1``    in    32
``cal_in_use``            out   2        set named by a tag-queue entry
``closed``                out   1        pulse: a closing record was sent
``dropped``               out   12       with ``closed``: the count in that record
``pk_valid``              out   1        north port
``pk_data``               out   64
``pk_ready``              in    1
========================  ====  =======  ===========================================

After ``fft_done`` the spectral stage forms ``p0`` and ``p1`` from the tag,
reads the four step seeds from the twiddle table and waits for room in the
peak list and the tag queue before it pulses ``spec_go``. These steps lie
between the FFT and the spectral read, so they count toward the sub-band's
cycles (Arosa-PPE specification, Cycle budget).

The interpolator normalizes the frequency so that its leading one sits at
bit 32 and divides ``2^64`` by it (Arosa-PPE specification, Interpolator).
Its front (fit and divider), its back (four products on the iterative
multiplier) and its record stage overlap, so that it can take a peak-list entry
every 30 cycles, within the 32 that the specification allows.

Control (``arosa_ppe`` top and the rest)
----------------------------------------

``ppe_reset_sync`` (one per domain), ``ppe_stream_port`` (west input
registers, skid buffer, tag filter, restart detection, east output slice),
``ppe_cfg_chain`` (register port on ``cfg_clk``: hop count, west and east
sides), ``ppe_cfg_cdc`` (four-phase crossing to ``clk``), ``ppe_regfile``
(registers, live set, table staging).
