# Top level leakage recovery settings of the 1.15 GHz grade, over
# recovery_settings.tcl

# Flat timing reads the paths from the top's inputs 17.7 ps later than the
# top's own timing at this grade (req_valid into the request queue's clock
# gates, make flat-timing-recovery against the stage's last session), where
# the 1.06 GHz grade reads them 10.6 ps later. The margin takes the other
# terms of doc/plan.rst, "Timing margins", as they are.
set recovery_setup_margin 33
