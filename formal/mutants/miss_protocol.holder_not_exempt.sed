# -----------------------------------------------------------------------------
# miss_protocol.holder_not_exempt.sed : holder refused by its own protection
# -----------------------------------------------------------------------------
# expect: both contexts retire
s/^  if holder != c then$/  if true then/
