  // Proof A, on the RTL alone
  // The FFT core accepts a load only while its sequencer is idle, so bin 4094, which ends processing,
  // never reaches the register file during a load. The assertions ahead of lemma A strengthen it for
  // the induction.
  always @* begin
    // Same beat count in port and core
    assert (\gold.u_stream_port.beat_count == \gold.u_fft_core.beat_count );
    // Load in progress holds the banks
    assert (!\gold.u_stream_port.loading || (\gold.u_fft_core.ld_ready && !\gold.u_fft_core.loaded ));
    // Ready only with banks not loaded
    assert (!\gold.u_fft_core.ld_ready || !\gold.u_fft_core.loaded );
    // Banks not loaded, sequencer and apodizer idle
    assert (\gold.u_fft_core.loaded || \gold.rst || (!\gold.u_fft_core.u_sequencer.fft_run && !\gold.u_fft_core.u_sequencer.fft_done
            && !\gold.u_fft_core.u_sequencer.spectral_run && !\gold.u_fft_core.u_sequencer.spectral_busy
            && \gold.u_fft_core.u_sequencer.tap_spectral == 4'd0 && \gold.u_fft_core.u_sequencer.tap_fft == 9'd0
            && !\gold.u_fft_core.u_sequencer.bin_valid && !\gold.u_fft_core.u_sequencer.spectral_done
            && !\gold.u_fft_core.u_apodizer.write_last ));
    // One sequencer phase at a time
    assert (!(\gold.u_fft_core.u_sequencer.fft_run && \gold.u_fft_core.u_sequencer.fft_done ));
    assert (!(\gold.u_fft_core.u_sequencer.fft_run && \gold.u_fft_core.u_sequencer.spectral_run ));
    assert (!(\gold.u_fft_core.u_sequencer.fft_done && \gold.u_fft_core.u_sequencer.spectral_run ));
    // No bin during a load
    assert (!\gold.u_fft_core.bin_valid || !\gold.u_stream_port.loading );
    // Lemma A, assumed by proof B
    assert (!(\gold.u_regfile.bin_valid && \gold.u_regfile.bin_index == 12'd4094
              && \gold.u_stream_port.loading && \gold.u_stream_port.beat_count >= 11'd2043));
  end
