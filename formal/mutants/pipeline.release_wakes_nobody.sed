# -----------------------------------------------------------------------------
# pipeline.release_wakes_nobody.sed : refused contexts wait for a fill alone
# -----------------------------------------------------------------------------
# expect: a waiting context owns a busy entry
s/^  RELEASE_WAKES     : true;$/  RELEASE_WAKES     : false;/
