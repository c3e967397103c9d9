# -----------------------------------------------------------------------------
# miss_protocol.sample_tag_at_request.sed : sample tag written with the request
# -----------------------------------------------------------------------------
# expect: sample hit returns another rank
/^      contexts\[c\]\.entry := e;$/a\
      if kind = SAMPLE then\
        sample_tag[sample_index_of(tag)] := tag;\
      end;
