# Top power and IR drop at the corner of peak supply current, as for the lane
#
# The fast corner draws 139 mA from the top's grid on the release 1.1 build,
# against 125 mA at typical and 114 mA at slow. As a share of the supply the
# drop is highest at the slow corner instead (0.127%, against 0.108% here),
# because the drop at the worst node hardly moves (1.37 to 1.43 mV) while the
# supply is lowest there. Both are far inside the limit.
#
# Each lane must count with its own run at this corner, so run this with
# -D lane_report naming that run's report (make signoff-peak does). An
# including file can't change a variable of sic_top.toml or add to its lane
# entry, and the lane run that sic_top.toml names by default is at typical.
include = "signoff/sic_top.toml"

[power]
corner = "fast_1p32V_m40C"
