# Deck set with the kit's extra DRC rules (maximum rule set, latch-up) on top
# of the main rules; see signoff/pasni_cvt.decks_main.toml.
[decks]
extra_rules = true
