# -----------------------------------------------------------------------------
# pipeline.fill_without_bubble.sed : fill beat stalls issue without a bubble
# -----------------------------------------------------------------------------
# expect: deadlock|holder.s step retires within the hold limit
s/^      insert_fill_bubble(sample_write);$/      clear_stage(1);/
