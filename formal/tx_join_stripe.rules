// ============================================================================
// tx_join_stripe.rules : peer transmit with the stripe of JOIN_REQ free
// ============================================================================
input  logic [8:0] local_stripe
input  logic [8:0] local_stripe_join
endports

  // Mode func
  // Both copies run with test_mode low, as in the intake proof whose output
  // rule is the input rule here.
  assign gold_test_mode    = 1'b0;
  assign changed_test_mode = 1'b0;

  // Input rule
  // The intake offers the same local message to both, except for the stripe
  // field while no message is offered or the message is a JOIN_REQ (type 3),
  // which intake_lost_stripe proves.
  assign gold_local_stripe    = local_stripe;
  assign changed_local_stripe = local_valid && local_type != 3'd3 ? local_stripe : local_stripe_join;
