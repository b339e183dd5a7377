include = ["signoff/dfe_eco1.toml"]
name = "dfe-eco1-density"

[decks]
density = true
