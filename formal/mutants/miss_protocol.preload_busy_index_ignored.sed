# -----------------------------------------------------------------------------
# miss_protocol.preload_busy_index_ignored.sed : preload of an index already fetching
# -----------------------------------------------------------------------------
# expect: one fill a cache index
s/^  TABLE_FITS    : false;$/  TABLE_FITS    : true;/
s/^    !sample_valid\[sample_index_of(rank)\] & !index_busy(SAMPLE, rank) &$/    !sample_valid[sample_index_of(rank)] \&/
