# Cells that release 1.5's leakage recovery keeps in SLVT, one instance a
# line with the reason after '#': those that a confirmation run of sign-off
# (slack and electrical on the recovered block) found on a path or pin
# below the guard. flow/leakage_recovery.tcl takes none of them as a
# candidate.
# Run confirm-1 (sign-off slack on run lkg-1's recovered block): the paths
# from u_gs.u_qpass.tick[0] to u_gs.u_qpass.scale_high[0][34] and [0][33]
# read +14.951 and +14.959 ps at SS in func, below the guard of +15 ps; the
# ten swapped cells on them (both paths share them) stay in SLVT
_108337_    # confirm-1: +14.951 ps at SS to u_gs.u_qpass.scale_high[0][34]
_108340_    # confirm-1: same path
_117572_    # confirm-1: same path
_117573_    # confirm-1: same path
rebuffer1678    # confirm-1: same path
_139169_    # confirm-1: same path
_146904_    # confirm-1: same path
_156278_    # confirm-1: same path
_157528_    # confirm-1: same path
_157529_    # confirm-1: same path
