# -----------------------------------------------------------------------------
# miss_protocol.sample_wake_omitted.sed : sample fill wakes nobody
# -----------------------------------------------------------------------------
# expect: a waiting context owns a busy entry
/^    sample_valid\[i\] := true;$/{n;s/^    wake(e);$/    sample_valid[i] := true;/}
