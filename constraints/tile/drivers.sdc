# port drivers
# Kept apart from the mode files because timing views for the cluster are written without a
# driving cell, which would otherwise be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
