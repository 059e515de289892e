# capture mode with scan_en left free: the flat timing check must refuse to set the scan hops
# false, since the SE pins behind the tiles' scan_in latches are no longer held at 0
/^set_case_analysis 0 \[get_ports scan_en\]$/d
