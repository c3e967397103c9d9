# -----------------------------------------------------------------------------
# miss_protocol.fabric_release_untaken.sed : fabric side released before the core side
# -----------------------------------------------------------------------------
# expect: stale seed record leaves
s/^  fabric_held & core_taken$/  fabric_held/
