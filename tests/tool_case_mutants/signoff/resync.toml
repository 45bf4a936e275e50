# Smallest case of the mutants check failing with no mutant on: run from this
# folder, signoff run signoff/resync.toml --only design,bench,mutants
kind = "block"
kit = "ihp-sg13g2"
design = "design.json"
