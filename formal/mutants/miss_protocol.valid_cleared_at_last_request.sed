# -----------------------------------------------------------------------------
# miss_protocol.valid_cleared_at_last_request.sed : line valid cleared at the last request
# -----------------------------------------------------------------------------
# expect: a valid line has no fill in flight
s/^    if entries\[e\]\.kind = LINE & beat = 0 then$/    if entries[e].kind = LINE \& beat = LINE_BEATS - 1 then/
