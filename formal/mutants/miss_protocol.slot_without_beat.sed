# -----------------------------------------------------------------------------
# miss_protocol.slot_without_beat.sed : request slot carries the entry alone
# -----------------------------------------------------------------------------
# expect: slot reused while outstanding
/rule "send a miss request"/,/^end;/s/fabric\[e\]\[beat\]/fabric[e][0]/g
