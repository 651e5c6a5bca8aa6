  // Proof B, on gold and gate
  // Lemma A, proven by proof A
  always @* begin
    assume (!(\gold.u_regfile.bin_valid && \gold.u_regfile.bin_index == 12'd4094
              && \gold.u_stream_port.loading && \gold.u_stream_port.beat_count >= 11'd2043));
  end

  // Every register is exposed and asserted equal except u_regfile.processing, which the mutant sets at
  // the 2044th beat of a load instead of the 2048th. The two assertions below bound the difference.
  always @* begin
    // Mutant ahead only during a load
    assert (\gold.u_regfile.processing == \gate.u_regfile.processing
            || (\gold.u_stream_port.loading && \gate.u_regfile.processing && !\gold.u_regfile.processing ));
    // Mutant set past the 2044th beat
    assert (!(\gate.u_stream_port.loading && \gate.u_stream_port.beat_count >= 11'd2044) || \gate.u_regfile.processing );
  end
