# xseq_tile, constraints of the Liberty views (ps, fF)
# write_timing_model counts a port's driving cell into every arc from it, and the top
# times its own port buffers, so the views are written with no driving cell at all.
set drive_inputs 0
source flow/xseq_tile/flow.sdc
