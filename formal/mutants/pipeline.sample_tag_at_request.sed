# -----------------------------------------------------------------------------
# pipeline.sample_tag_at_request.sed : sample tag written with the request
# -----------------------------------------------------------------------------
# expect: sample hit returns another rank
/^      entries\[e\]\.owner := c;$/a\
      if kind = SAMPLE then\
        samples[sample_index_of(tag)].tag := tag;\
      end;
