// ============================================================================
// intake_lost_stripe.rules : intake with mutant 21 and lost stripes free
// ============================================================================
input  logic [8:0] result_stripe
input  logic [8:0] result_stripe_lost
endports

  // Mode func
  // With test_mode high every clock gate is open and the registers behind
  // them load in every cycle, which is scan capture and no function. There a
  // lost line's stripe does reach a DELTA header, so both copies run with
  // test_mode low.
  assign gold_test_mode    = 1'b0;
  assign changed_test_mode = 1'b0;

  // Input rule
  // The map returns the same stripe to both intakes, except for an entry that
  // reads as lost (proved by map_lost_stripe).
  assign gold_result_stripe    = result_stripe;
  assign changed_result_stripe = result_lost ? result_stripe_lost : result_stripe;

  // Output rules
  // A map write differs at most in stripe bit 0 of a write with the lost
  // flag (the input rule of map_lost_stripe), and a local message differs
  // only in the stripe of a JOIN_REQ (type 3), which carries none.
  always_comb assert (gold_mapw_lost ? changed_mapw_stripe[8:1] == gold_mapw_stripe[8:1]
                                     : changed_mapw_stripe == gold_mapw_stripe);
  always_comb assert (!gold_local_valid || gold_local_type == 3'd3 || gold_local_stripe == changed_local_stripe);
