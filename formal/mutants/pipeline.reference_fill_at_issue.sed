# -----------------------------------------------------------------------------
# pipeline.reference_fill_at_issue.sed : reference beat written with the S1 bubble
# -----------------------------------------------------------------------------
# expect: reference bank read and written in one cycle
/-- reference fill write$/,/-- reference read and line tags$/s/stages\[3\]/stages[1]/g
