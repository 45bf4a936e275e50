# The ECO'd top's power and IR drop at the corner of peak supply current, as
# signoff/sic_top_peak.toml does for the base top; make signoff-peak names the
# lane's peak run with -D lane_report
include = "signoff/sic_top_eco.toml"

[power]
corner = "fast_1p32V_m40C"
