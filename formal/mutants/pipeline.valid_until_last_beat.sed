# -----------------------------------------------------------------------------
# pipeline.valid_until_last_beat.sed : line valid kept until the last beat
# -----------------------------------------------------------------------------
# expect: line hit returns another address
s/^        line_valid := false;$/        line_valid := line_valid;/
