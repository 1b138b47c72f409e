# The kit's main and extra rules, in a run of their own (-D decks=extra)
[decks]
extra_rules = true
