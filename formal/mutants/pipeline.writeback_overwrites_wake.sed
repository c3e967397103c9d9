# -----------------------------------------------------------------------------
# pipeline.writeback_overwrites_wake.sed : missed pass writes waiting in S6
# -----------------------------------------------------------------------------
# expect: a waiting context owns a busy entry|read of undefined value in contexts\[holder\]\.waits_on
/^    if stages\[6\]\.kind = STEP & !stages\[6\]\.missed then$/i\
    if stages[6].kind = STEP & stages[6].missed then\
      contexts[stages[6].context].state := WAITING;\
    end;
