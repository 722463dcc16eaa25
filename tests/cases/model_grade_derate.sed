# The late cell derate rises from 5% to 6%, which the model's setup arcs and
# clock tree paths carry.
s/^set_timing_derate -late -cell_delay 1\.05$/set_timing_derate -late -cell_delay 1.06/
