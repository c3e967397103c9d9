# -----------------------------------------------------------------------------
# pipeline.valid_until_last_beat.sed : line valid kept until the last beat
# -----------------------------------------------------------------------------
# expect: line hit returns another address
s/^        lines\[index\]\.valid := false;$/        lines[index].valid := lines[index].valid;/
