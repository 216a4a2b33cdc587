# Parasitics and abstract of the routed block

read_db $::env(FLOW_DIR)/9_final.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef

# scripts/lef_tracks.py opens the reserved M7 tracks in this one.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_bloated.lef
