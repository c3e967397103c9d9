# -----------------------------------------------------------------------------
# miss_protocol.stale_fill_kept_at_reset.sed : fill return register kept by a core reset
# -----------------------------------------------------------------------------
# expect: fill beat finds its own request
/rule "core side takes the reset"/,/^end;/{/fill_return/d}
