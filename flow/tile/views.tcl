# Tile views for the top level

source flow/common/setup.tcl

# One corner alone, since with several loaded every view would take the
# slow corner's clock to output. The constraints leave out the port
# drivers, which the model would otherwise count into every arc. The
# parasitics are sign-off's extraction, read before the constraints as
# sign-off reads them.
set corner $::env(CORNER)
load_stage 6_final $corner $all_vts
read_spef $results/6_final.rcx.spef
read_constraints_after_tree

file mkdir $results/views
write_timing_model -library_name ${design}_[string tolower $corner] \
  $results/views/${design}_[string tolower $corner].lib
