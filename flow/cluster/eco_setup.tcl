# delay cells for the SRAM inputs' hold, as after the tree
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
