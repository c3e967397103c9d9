# -----------------------------------------------------------------------------
# pipeline.sample_tag_at_request.sed : sample tag written with the request
# -----------------------------------------------------------------------------
# expect: sample hit returns another rank
/^      contexts\[c\]\.state := WAITING;$/a\
      if kind = SAMPLE then\
        sample.tag := tag;\
      end;
