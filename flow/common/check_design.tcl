# -----------------------------------------------------------------------------
# check_design.tcl : constraints, placement and supplies of a stage
# -----------------------------------------------------------------------------
# Reads a stage's database with one mode's constraints, as sign-off reads them,
# and reports what the build's log check then looks for: unconstrained
# endpoints, constraints that match nothing, illegal placement and supply pins
# off their nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
check_setup -verbose

# -----------------------------------------------------------------------------
# Placement and macros
# -----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  puts "Error: placement is illegal: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "Error: macro [$inst getName] is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro [$inst getName] lies outside the core."
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: macro [$inst getName] overlaps [$other getName]."
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Error: supply net $net: $message"
  }
}
