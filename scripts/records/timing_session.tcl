# -----------------------------------------------------------------------------
# timing_session.tcl : one mode and corner of a sign-off run
# -----------------------------------------------------------------------------

# Design as the sign-off read it
suppress_message STA 1212
foreach lib $::env(RECORDS_LIBS) { read_liberty $lib }
read_db $::env(RECORDS_DB)

# Instance names keep their dots, so the parasitics must divide by slashes.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(RECORDS_SPEF)] 1]
if {$divider ne "/"} {
  error "$::env(RECORDS_SPEF) divides names by '$divider', not '/'"
}
read_spef $::env(RECORDS_SPEF)

# Port budgets count from the built tree's mean arrival, as in the sign-off.
set ::clock_tree_built 1
foreach {name value} $::env(RECORDS_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(RECORDS_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# The constraints' set_load is timed wrongly until the parasitics are read again
read_spef $::env(RECORDS_SPEF)

# -----------------------------------------------------------------------------
# Requests written by records.py
# -----------------------------------------------------------------------------
# Names hold brackets, which the object finders would take as patterns.
proc exact {name} { string map {[ \\[ ] \\]} $name }

set out $::env(RECORDS_OUT)
close [open $out w]
proc mark {text} {
  set marker [open $::env(RECORDS_OUT) a]
  puts $marker "request\t$text"
  close $marker
}

source $::env(RECORDS_REQUESTS)
