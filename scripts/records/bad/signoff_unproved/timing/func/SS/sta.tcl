set ::so::libs [list "cells.lib"]
set ::so::odb "final.odb"
set ::so::spef "SS.spef"
set ::so::sdc [list "/project/constraints/bad_func.sdc"]
set ::so::vars [list "SIGNOFF_CORNER" "SS"]
set ::so::root "/project"
