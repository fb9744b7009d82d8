# ------------------------------------------------------------------
# cells.sed
# Kit cell models made readable by Yosys
# ------------------------------------------------------------------

# Specify blocks only carry zero delays and timing checks
/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d
s/delayed_//g

# Yosys takes no unnamed instances, so each primitive is named after
# its output
s/^\([[:space:]]*\)\(ihp_[a-z0-9_]*\)[[:space:]]*(\([A-Za-z0-9_]*\)/\1\2 udp_\3 (\3/
