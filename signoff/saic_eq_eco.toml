# Sign-off of release 3.1 of saic_eq: the routed 3.0 layout with the AXI4-Lite
# readies gated in reset by a metal-only ECO on its spare cells
include = ["signoff/saic_eq_eco_common.toml"]
name = "saic_eq-eco"
