# -----------------------------------------------------------------------------
# pipeline.no_protection_fixed_reads.sed : no protection, two fixed aliasing reads
# -----------------------------------------------------------------------------
# expect: step retires within the age limit
s/^  PROTECTION        : true;$/  PROTECTION        : false;/
s/load_program(c, c = 0 ? first : second);/load_program(c, c = 0 ? 1 : 2);/
s/load_program(k, program);/load_program(k, k = 0 ? 1 : 2);/
