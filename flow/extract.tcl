source flow/settings.tcl
read_db $::env(INPUT)

# Parasitics of a routed database for the ECO sessions, in a session that writes no database:
# extract_parasitics rewrites the block's wires while it builds its segments, and a database
# written after it is not fit to route. On run r24's route, a database written after the
# extraction alone held 9,386 router markers (shorts, rect-only, min-area) in the window
# (120, 85)-(135, 100) um where the route holds 5; one written after an incremental global route
# without the extraction held the same 5. The nets without wires (those an ECO session took up)
# are left out of the file and are estimated from their placement by the session that reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(SPEF)
