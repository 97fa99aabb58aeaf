// ============================================================================
// tx_delta_stripe.rules : stripe of every offered message free
// ============================================================================
input  logic [8:0] local_stripe
input  logic [8:0] local_stripe_join
endports

  // A DELTA_LO whose stripe may differ must show in the peer out header.
  assign gold_test_mode    = 1'b0;
  assign changed_test_mode = 1'b0;

  assign gold_local_stripe    = local_stripe;
  assign changed_local_stripe = local_valid ? local_stripe_join : local_stripe;
