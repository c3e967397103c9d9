# -----------------------------------------------------------------------------
# miss_protocol.busy_index_ignored.sed : busy cache index not checked
# -----------------------------------------------------------------------------
# expect: one fill a cache index
s/^  if index_busy(kind, tag) then$/  if false then/
