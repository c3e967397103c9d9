# -----------------------------------------------------------------------------
# miss_protocol.refused_during_drain.sed : responses refused while the top drains
# -----------------------------------------------------------------------------
# expect: deadlock
s/^    fabric\[e\]\[beat\]\.pending & !fill_return\.valid$/    fabric[e][beat].pending \& !fill_return.valid \& !draining/
