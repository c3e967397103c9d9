# -----------------------------------------------------------------------------
# miss_protocol.discard_not_counted.sed : discarded response not counted down
# -----------------------------------------------------------------------------
# expect: outstanding count matches the fabric
/^    outstanding := outstanding - 1;$/d
/^      fill_return\.valid := true;$/a\
      outstanding := outstanding - 1;
