// ============================================================================
// func.rules : equal outputs in mode func
// ============================================================================
endports

  // Mode func
  // With test_mode high every clock gate is open and the registers behind
  // them load in every cycle, which is scan capture and no function. A state
  // left by such a cycle lets the changed copy differ, so both copies run
  // with test_mode low.
  assign gold_test_mode    = 1'b0;
  assign changed_test_mode = 1'b0;
