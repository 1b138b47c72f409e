# The kit's main rules, as a release runs them for a block of over 10,000 cells
[decks]
extra_rules = false
