# The kit's density rules on the GDS of release 3.1, as for 3.0 beside the
# main configuration (signoff/pending)
include = ["signoff/saic_eq_eco_common.toml"]
name = "saic_eq-eco-density"

[decks]
density = true
extra_rules = false
