# ============================================================================
# powerup.mk : reset handshake proofs from every power-up value
# ============================================================================

.PHONY: powerup
powerup:
	bash $(ROOT)/formal/reset_powerup/run_powerup.sh
