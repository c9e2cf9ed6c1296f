# ------------------------------------------------------------------------------
# sim.mk  Testbench targets
# ------------------------------------------------------------------------------

.PHONY: sim
sim:
	sh tb/run.sh

# Unit benches of the wrappers, bridges, registers, MBIST, window, sequencer,
# timing checker, epoch control, input buffer, bank table, hash, copy buffer,
# tracker and RIT, the directed tracker retry and register write tests, the
# longest time from the threshold to the claim, and the deferral checks on
# faulty sequencer copies
.PHONY: unit
unit:
	sh tb/unit/run_misc_units.sh
	sh tb/unit/run_window_seq.sh
	sh tb/unit/run_defer_fails.sh
	sh tb/unit/run_core_units.sh
	sh tb/unit/run_tracker_rit.sh
	sh tb/unit/run_directed.sh
	sh tb/unit/run_claim_time.sh

# Longest time from the threshold to the claim, about 2 minutes
.PHONY: claim-time
claim-time:
	sh tb/unit/run_claim_time.sh

# Proofs that the walker's pair registers matter only while the pair is
# offered (SymbiYosys and Yosys equivalence)
.PHONY: formal
formal:
	sh tb/formal/run_offer_proofs.sh
