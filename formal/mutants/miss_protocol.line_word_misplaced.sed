# -----------------------------------------------------------------------------
# miss_protocol.line_word_misplaced.sed : fill beat written into the next word
# -----------------------------------------------------------------------------
# expect: line hit returns another address
s/^    line_words\[beat\]\.tag := address\.tag;$/    line_words[(beat + 1) % LINE_BEATS].tag := address.tag;/
s/^    line_words\[beat\]\.beat := address\.beat;$/    line_words[(beat + 1) % LINE_BEATS].beat := address.beat;/
