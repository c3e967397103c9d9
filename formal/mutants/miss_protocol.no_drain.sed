# -----------------------------------------------------------------------------
# miss_protocol.no_drain.sed : lane runs at once after a core reset
# -----------------------------------------------------------------------------
# expect: fill beat finds its own request|slot reused while outstanding
s/^  draining := true;$/  draining := false;/
