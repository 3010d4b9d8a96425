# Sign-off of release 3.1 of saic_eq: the routed 3.0 layout with the AXI4-Lite
# readies gated in reset by a metal-only ECO on its spare cells
include = ["signoff/saic_eq_eco_common.toml"]
name = "saic_eq-eco"

# The ECO routes ten nets, trims one and takes 48 fill shapes out of Metal2
# and Metal3 beside the new wires; the frozen check counts the fill as one
# more rerouted net (ECO record of release 3.1, section Routing). Any other
# wire moved by a rebuild raises the count and fails.
[[goal]]
figure = "nets_rerouted"
min = 12
max = 12
