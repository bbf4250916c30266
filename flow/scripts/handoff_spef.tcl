# ============================================================================
# handoff_spef.tcl : parasitics of the final layout for the views
# ============================================================================

set view $::env(HANDOFF_VIEW)

read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The ECO stage's rules, one set for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The SPEF is renamed into place only when complete, so that a session
# that stops leaves nothing that make would take as built.
write_spef ${view}.new
file rename -force ${view}.new $view
puts "wrote $view"
