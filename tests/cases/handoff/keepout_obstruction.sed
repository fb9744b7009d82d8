# ------------------------------------------------------------------
# keepout_obstruction.sed
# Metal4 obstruction inside the keep-out, applied to the abstract
# ------------------------------------------------------------------
# The OBS section is the only place where a layer line has four spaces
# of indent. scripts/check_lef.tcl must refuse the abstract.

/^    LAYER Metal4 ;$/a\
     RECT 1900.000 50.000 1950.000 100.000 ;
