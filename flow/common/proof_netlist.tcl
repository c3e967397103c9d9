# -----------------------------------------------------------------------------
# proof_netlist.tcl : a stage's netlist for the equivalence check
# -----------------------------------------------------------------------------
# The scan outputs are taken off, as the reference has none, and cells without
# function, such as taps, are left out.

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[regsub {\[\d+\]$} [$bterm getName] {}] in $::env(PROOF_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(PROOF_REMOVED_CELLS) $::env(VERILOG_FILE)
