# The kit's extra DRC rules are left out, as a release run leaves them out for
# a design of over 10,000 cells; the main rules run in full. With them, DRC of
# one database took 9,284 s (make signoff of commit 32e2104, clean), too long
# for three databases in one make signoff. Every run prints this setting.
[decks]
extra_rules = false
