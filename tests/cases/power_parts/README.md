Cases of scripts/power_parts.py (make power-parts-bad). good.tsv with
good.json must pass; short_line.tsv (a row with fields missing),
bad_value.tsv (a power that is not a number) and good.tsv against
other_total.json (parts that do not add up to the sign-off's power_mw)
must each be refused.
