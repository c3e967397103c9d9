# -----------------------------------------------------------------------------
# pipeline.no_handover.sed : protection without the handover
# -----------------------------------------------------------------------------
# expect: step retires within the age limit
s/^  HANDOVER          : true;$/  HANDOVER          : false;/
