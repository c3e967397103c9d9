# -----------------------------------------------------------------------------
# pipeline.preload_fetch_ignored.sed : preload takes a rank already fetching
# -----------------------------------------------------------------------------
# expect: one fill a cache index
s/^  TABLE_FITS        : false;$/  TABLE_FITS        : true;/
s/^  ENTRY_COUNT       : 2;$/  ENTRY_COUNT       : 5;/
s/^      advance := probe_cached | fetching;$/      advance := probe_cached;/
