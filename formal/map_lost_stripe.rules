// ============================================================================
// map_lost_stripe.rules : map with the stripe of lost writes changed
// ============================================================================
input  logic [8:0]  mapw_stripe
input  logic        mapw_stripe_flip
input  logic [38:0] read_input
input  logic        read_input_differs
endports

  // Mode func
  // Both copies run with test_mode low, as the intake and transmit proofs.
  assign gold_test_mode    = 1'b0;
  assign changed_test_mode = 1'b0;

  // Input rule
  // Both maps see the same requests, except that a write with the lost flag
  // may carry stripe bit 0 inverted into the changed map, as mutant 21 does
  // for a drop notice's write and not for a failed holder's join write.
  assign gold_mapw_stripe    = mapw_stripe;
  assign changed_mapw_stripe = mapw_lost && mapw_stripe_flip ? mapw_stripe ^ 9'd1 : mapw_stripe;

  // Related words
  // Equal, or the changed word is the gold one with stripe bit 0 (entry bit
  // 4) and its check bits inverted, where the gold word decodes as lost (bit
  // 29, specification section Map entry) or as a double error.
  logic [6:0]  stripe_check;
  logic [38:0] stripe_flip;

  pse_secded_enc39 u_stripe_check (
    .data  (32'h0000_0010),
    .check (stripe_check)
  );

  assign stripe_flip = {stripe_check, 32'h0000_0010};

  // Macros
  // Every write of the two maps is related, which is asserted below, so
  // every stored pair is related by induction from the zero start. A read
  // therefore returns a free word to the gold map, and to the changed map
  // either the same word or, where the word decodes as lost, the related one.
  logic [38:0] read_word;
  logic        read_differs;
  logic [6:0]  read_code;
  logic [31:0] read_corrected;
  logic        read_double;

  always_ff @(posedge clk) begin
    if (gold_u_sram_ce) begin
      read_word    <= read_input;
      read_differs <= read_input_differs;
    end
  end

  pse_secded_enc39 u_read_encode (
    .data  (read_word[31:0]),
    .check (read_code)
  );

  pse_secded_dec39 u_read_decode (
    .data         (read_word[31:0]),
    .syndrome     (read_word[38:32] ^ read_code),
    .corrected    (read_corrected),
    .single_error (),
    .double_error (read_double)
  );

  assign gold_u_sram_rdata    = read_word;
  assign changed_u_sram_rdata = read_differs && (read_corrected[29] || read_double) ? read_word ^ stripe_flip : read_word;

  logic [6:0]  write_code;
  logic [31:0] write_corrected;
  logic        write_double;
  logic        write_related;

  pse_secded_enc39 u_write_encode (
    .data  (gold_u_sram_wdata[31:0]),
    .check (write_code)
  );

  pse_secded_dec39 u_write_decode (
    .data         (gold_u_sram_wdata[31:0]),
    .syndrome     (gold_u_sram_wdata[38:32] ^ write_code),
    .corrected    (write_corrected),
    .single_error (),
    .double_error (write_double)
  );

  assign write_related = changed_u_sram_wdata == gold_u_sram_wdata ||
                         (changed_u_sram_wdata == (gold_u_sram_wdata ^ stripe_flip) && (write_corrected[29] || write_double));

  always_comb assert (!(gold_u_sram_ce && gold_u_sram_we) || write_related);

  // Output rule
  // The stripe of a lookup may differ only where the entry reads as lost.
  always_comb assert (gold_result_lost || gold_result_stripe == changed_result_stripe);

  // Register rules
  // These make the proof inductive in one step: every register of the two
  // maps is equal, except that the decoded entry may differ in stripe bit 0
  // where it reads as lost.
  always_comb begin
    assert (u_gold.init_slot == u_changed.init_slot);
    assert (u_gold.init_done == u_changed.init_done);
    assert (u_gold.lookup_last == u_changed.lookup_last);
    assert (u_gold.sweep_active == u_changed.sweep_active);
    assert (u_gold.sweep_slot == u_changed.sweep_slot);
    assert (u_gold.sweep_mask == u_changed.sweep_mask);
    assert (u_gold.clear_pending == u_changed.clear_pending);
    assert (u_gold.clear_slot == u_changed.clear_slot);
    assert (u_gold.lost_marked == u_changed.lost_marked);
    assert (u_gold.read_lookup == u_changed.read_lookup);
    assert (u_gold.read_modify == u_changed.read_modify);
    assert (u_gold.read_clear == u_changed.read_clear);
    assert (u_gold.read_lookup_slot == u_changed.read_lookup_slot);
    assert (u_gold.read_modify_slot == u_changed.read_modify_slot);
    assert (u_gold.decoded_lookup == u_changed.decoded_lookup);
    assert (u_gold.decoded_modify == u_changed.decoded_modify);
    assert (u_gold.decoded_clear == u_changed.decoded_clear);
    assert (u_gold.decoded_slot == u_changed.decoded_slot);
    assert (u_gold.decoded_double == u_changed.decoded_double);
    assert (u_gold.ecc_corrected == u_changed.ecc_corrected);
    assert (u_gold.ecc_uncorrectable == u_changed.ecc_uncorrectable);
    assert (u_gold.decoded_data == u_changed.decoded_data ||
            (u_changed.decoded_data == (u_gold.decoded_data ^ 32'h0000_0010) &&
             (u_gold.decoded_data[29] || u_gold.decoded_double)));
  end
