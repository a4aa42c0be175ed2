# Cells that release 1.5's leakage recovery keeps in SLVT, one instance a
# line with the reason after '#': those that a confirmation run of sign-off
# (slack and electrical on the recovered block) found on a path or pin
# below the guard. flow/leakage_recovery.tcl takes none of them as a
# candidate.
