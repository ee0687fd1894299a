# Bad input for the hand-off's parasitics check: the slow corner's SPEF with its first net's
# *D_NET section left out, so that one loaded driver has no parasitics. make handoff-selftest
# must then fail the check.
BEGIN { dropping = 0 }
/^\*D_NET/ { nets++; if (nets == 1) dropping = 1 }
dropping && /^\*END/ { dropping = 0; next }
!dropping
