# -----------------------------------------------------------------------------
# pipeline.short_fill_buffer.sed : reference fill buffer of two beats
# -----------------------------------------------------------------------------
# expect: reference fill buffer overflow
s/^  FILL_BUFFER_DEPTH : 3;$/  FILL_BUFFER_DEPTH : 2;/
