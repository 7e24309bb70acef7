# Functional mode with more hold uncertainty

# Time the functional mode
source constraints/func.sdc

# Raise the hold uncertainty
# The routed block's nearest hold paths have under 6 ps to spare at the fast corner, so 6 ps more
# than the specification's 8 ps makes a few of them miss, for the ECO to mend.
set_clock_uncertainty -hold 14 [all_clocks]
