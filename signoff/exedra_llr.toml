# ============================================================================
# exedra_llr.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/exedra_llr.limits.toml"
design  = "design.json"
