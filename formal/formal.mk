# ============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ============================================================================

# Mutants 7 and 21 of the sign-off draw change no output in mode func. Each
# proof compares the unit with its changed copy (formal/prove.sh) and is seen
# to fail on a bad case under tests/cases.

MAP_PORTS    := --split test_mode --split mapw_stripe --split u_sram_rdata --loose result_stripe --loose u_sram_wdata
INTAKE_PORTS := --split test_mode --split result_stripe --loose mapw_stripe --loose local_stripe
TX_PORTS     := --split test_mode --split local_stripe

.PHONY: mutant-proofs proof-hold-gate proof-drop-stripe

mutant-proofs: proof-hold-gate proof-drop-stripe

# Mutant 7: slice 2 hold register of bank 0 loaded outside write cycles
proof-hold-gate:
	formal/prove.sh hold_gate rtl/pse_bank.sv formal/hold_gate.change formal/func.rules --split test_mode
	! formal/prove.sh hold_gate_stopped rtl/pse_bank.sv tests/cases/hold_gate_stopped.change formal/func.rules --split test_mode

# Mutant 21: a drop notice writes stripe 1 into the lost map entry. The map,
# the intake and the peer transmit unit are proved apart, each under the
# input rule that the unit before it is proved to meet. The map is proved by
# induction over its register rules. The counterexample of its bad case lies
# past the 2,048-cycle memory sweep, and its search took five to nine minutes.
proof-drop-stripe:
	formal/prove.sh map_lost_stripe rtl/pse_map.sv formal/none.change formal/map_lost_stripe.rules \
	    --sby formal/induction.sby $(MAP_PORTS)
	! formal/prove.sh map_valid_stripe rtl/pse_map.sv formal/none.change tests/cases/map_valid_stripe.rules \
	    $(MAP_PORTS)
	formal/prove.sh intake_lost_stripe rtl/pse_intake.sv formal/drop_stripe.change formal/intake_lost_stripe.rules \
	    $(INTAKE_PORTS)
	! formal/prove.sh intake_valid_stripe rtl/pse_intake.sv formal/drop_stripe.change tests/cases/intake_valid_stripe.rules \
	    $(INTAKE_PORTS)
	formal/prove.sh tx_join_stripe rtl/pse_peer_tx.sv formal/none.change formal/tx_join_stripe.rules $(TX_PORTS)
	! formal/prove.sh tx_delta_stripe rtl/pse_peer_tx.sv formal/none.change tests/cases/tx_delta_stripe.rules $(TX_PORTS)
