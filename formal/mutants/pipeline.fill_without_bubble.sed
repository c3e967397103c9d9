# -----------------------------------------------------------------------------
# pipeline.fill_without_bubble.sed : fill beat stalls issue without a bubble
# -----------------------------------------------------------------------------
# expect: deadlock
s/^      insert_fill_bubble(sample_write);$/      clear_stage(1);/
