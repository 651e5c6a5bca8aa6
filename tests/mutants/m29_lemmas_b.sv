  // Lemmas of proof B, on gold and gate. Lemma A, proven on gold alone by proof A (m29_lemmas_a.sv):
  // the register file never sees bin 4094 while a load is past its 2043rd beat.
  always @* begin
    assume (!(\gold.u_regfile.bin_valid && \gold.u_regfile.bin_index == 12'd4094
              && \gold.u_stream_port.loading && \gold.u_stream_port.beat_count >= 11'd2043));
  end
  // Every register is exposed and asserted equal in gold and gate but u_regfile.processing, which the
  // mutant sets at the 2044th beat of a load instead of the 2048th. These make the proof inductive:
  always @* begin
    // the two differ only while a load is in progress, with the mutant's set
    assert (\gold.u_regfile.processing == \gate.u_regfile.processing
            || (\gold.u_stream_port.loading && \gate.u_regfile.processing && !\gold.u_regfile.processing ));
    // past its 2044th beat a load has the mutant's processing set
    assert (!(\gate.u_stream_port.loading && \gate.u_stream_port.beat_count >= 11'd2044) || \gate.u_regfile.processing );
  end
