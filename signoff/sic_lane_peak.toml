# Lane power and IR drop at the corner of peak supply current
#
# The grid carries the most current at the fast corner (1.32 V, -40 C).
# Internal and switching power are nearly all of the lane's power, and both
# grow with the supply. The kit's internal energy tables for a flop are about
# 1.4 times the typical ones there, and 0.7 times at the slow corner. Leakage
# is highest at the slow corner (125 C) but stays near 0.1% of the total. On
# the release 1.1 build the workload draws 15.6, 17.4 and 19.3 mA per lane
# at the slow, typical and fast corners, and the drop is also highest at the
# fast corner (0.052% of the supply).
include = "signoff/sic_lane.toml"

[power]
corner = "fast_1p32V_m40C"
