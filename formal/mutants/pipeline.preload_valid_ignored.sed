# -----------------------------------------------------------------------------
# pipeline.preload_valid_ignored.sed : preload takes a rank already cached
# -----------------------------------------------------------------------------
# expect: preload fetches no cached rank
s/^  TABLE_FITS        : false;$/  TABLE_FITS        : true;/
s/^  ENTRY_COUNT       : 2;$/  ENTRY_COUNT       : 5;/
s/^      advance := probe_cached | fetching;$/      advance := fetching;/
