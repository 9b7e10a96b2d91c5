# Deck set of the top's sign-off run: the kit's main DRC rules. Above 10,000
# cells the command lets a configuration leave out the kit's extra rules, as
# its release runs do; on this 3.3 x 1.7 mm die their latch-up part (run flat
# on one thread) did not end within 5 hours. The extra rules run separately:
# signoff run signoff/pasni_cvt.toml -D decks=extra --only drc --out build/signoff/pasni_cvt.extra
[decks]
extra_rules = false
