# -----------------------------------------------------------------------------
# pipeline.preload_reserve_three.sed : preload keeps three entries free
# -----------------------------------------------------------------------------
# expect: a miss finds every entry busy with the preload running" not hit
s/^  CONTEXT_COUNT     : 2;$/  CONTEXT_COUNT     : 3;/
s/^  ENTRY_COUNT       : 2;$/  ENTRY_COUNT       : 3;/
s/^  LINE_BEATS        : 4;$/  LINE_BEATS        : 2;/
s/^  LINE_INDEX_COUNT  : 1;$/  LINE_INDEX_COUNT  : 2;/
s/^  TABLE_FITS        : false;$/  TABLE_FITS        : true;/
s/^  ACCEPT_GAP        : 1;$/  ACCEPT_GAP        : 3;/
s/^  HOLD_LIMIT        : 60;$/  HOLD_LIMIT        : 66;/
s/^  AGE_CHECK         : true;$/  AGE_CHECK         : false;/
s/^  FIXED_READS       : false;$/  FIXED_READS       : true;/
s/^  LATE_RANK         : false;$/  LATE_RANK         : true;/
s/^  FULL_COVER        : false;$/  FULL_COVER        : true;/
s/^  PRELOAD_RESERVE   : 2;$/  PRELOAD_RESERVE   : 3;/
