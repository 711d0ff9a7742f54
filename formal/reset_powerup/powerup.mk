# ============================================================================
# powerup.mk : reset handshake proofs from every power-up value
# ============================================================================

POWERUP_DIR   = $(ROOT)/formal/reset_powerup
POWERUP_BUILD ?= $(ROOT)/build/powerup_eco1

# Runs of a few minutes each, all of them ones that must fail on their own
# assertions
POWERUP_CI_RUNS = release_tx release_order fault_rx fault_tx fault_order_clear short_pulse \
                  one_edge_pulses fab_pin_cut

.PHONY: powerup formal-powerup-ci formal-powerup-1.1

# ECO 1 on the patched copy
powerup:
	bash $(POWERUP_DIR)/run_proofs.sh $(POWERUP_BUILD)

formal-powerup-ci:
	POWERUP_ONLY="$(POWERUP_CI_RUNS)" bash $(POWERUP_DIR)/run_proofs.sh $(POWERUP_BUILD)-ci

# Release 1.1's own record
formal-powerup-1.1:
	bash $(POWERUP_DIR)/run_powerup.sh
