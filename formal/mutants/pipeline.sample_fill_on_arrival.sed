# -----------------------------------------------------------------------------
# pipeline.sample_fill_on_arrival.sed : sample beat written when it arrives
# -----------------------------------------------------------------------------
# expect: sample bank read and written in one cycle
/^      arrived\.tag := fabric\[response\]\.tag;$/a\
      if arrived.kind = SAMPLE then\
        sample_write := true;\
        write_sample(arrived.entry, arrived.tag);\
        clear_arrived();\
      end;
