# COVERAGE EXCLUSIONS
# None: the bench runs alone reach 98.98% of lines (1655 of 1672) and 97.97% of
# branches (868 of 886) over all runs (bar 90%). Of the points left, several no
# input reaches: exponent clamps above 12 or below 0; P saturating to FFFF in the
# power encoding, which needs |X'|**2 near 2**31 where the transform bounds |X'|
# to about 23,170; default arms of cases whose other arms take every value that
# arrives (staged writes hold only accepted addresses, twiddle indices stop at 128).
# An exclusion is added here only if a change brings a figure under the bar.
