# ------------------------------------------------------------------
# default_copies_staged.sed
# Default apply copies the staged registers, applied to rlm_regs.sv
# ------------------------------------------------------------------
# The default apply after an apb reset starts only once ingest's busy
# level has passed its synchronizer, so it then carries a staged write
# that ended in the first cycles after the reset. The rst_apb run's
# first reset_write writes CELL there, and the window after it shows the
# run's own cell where the defaults monitor cell 0.

s/cfg <= (apply_default && !apply_write) ? CFG_DEFAULT : staged;/cfg <= staged;/
