# ============================================================================
# eco1.mk : ECO 1 layout checks and sign-off of the cluster top
# ============================================================================
