# The ECO's configuration with the kit's density rules on; it keeps the ECO's name, which its
# configuration sets
include = ["signoff/dfe_eco1.toml"]

[decks]
density = true
