  // Lemmas of proof A, on gold alone (the RTL): the FFT core accepts a load only while its sequencer is idle, so
  // the last bin of a sub-band (index 4094, which ends STATUS.busy's processing) never reaches the
  // register file while a load is in progress.
  always @* begin
    // I1: the stream port and the FFT core count the same accepted beats
    assert (\gold.u_stream_port.beat_count == \gold.u_fft_core.beat_count );
    // I2: a load in progress has the banks
    assert (!\gold.u_stream_port.loading || (\gold.u_fft_core.ld_ready && !\gold.u_fft_core.loaded ));
    // I3: the FFT core is ready only when its banks are not holding a loaded sub-band
    assert (!\gold.u_fft_core.ld_ready || !\gold.u_fft_core.loaded );
    // I4: out of reset, with the banks not loaded the sequencer and the apodizer's last point are idle
    assert (\gold.u_fft_core.loaded || \gold.rst || (!\gold.u_fft_core.u_sequencer.fft_run && !\gold.u_fft_core.u_sequencer.fft_done
            && !\gold.u_fft_core.u_sequencer.spectral_run && !\gold.u_fft_core.u_sequencer.spectral_busy
            && \gold.u_fft_core.u_sequencer.tap_spectral == 4'd0 && \gold.u_fft_core.u_sequencer.tap_fft == 9'd0
            && !\gold.u_fft_core.u_sequencer.bin_valid && !\gold.u_fft_core.u_sequencer.spectral_done
            && !\gold.u_fft_core.u_apodizer.write_last ));
    // S1: the sequencer runs one phase at a time
    assert (!(\gold.u_fft_core.u_sequencer.fft_run && \gold.u_fft_core.u_sequencer.fft_done ));
    assert (!(\gold.u_fft_core.u_sequencer.fft_run && \gold.u_fft_core.u_sequencer.spectral_run ));
    assert (!(\gold.u_fft_core.u_sequencer.fft_done && \gold.u_fft_core.u_sequencer.spectral_run ));
    // I5: a bin reaches the register file only when no load is in progress
    assert (!\gold.u_fft_core.bin_valid || !\gold.u_stream_port.loading );
    // A: what proof B assumes, the one that matters; the others make it inductive
    assert (!(\gold.u_regfile.bin_valid && \gold.u_regfile.bin_index == 12'd4094
              && \gold.u_stream_port.loading && \gold.u_stream_port.beat_count >= 11'd2043));
  end
