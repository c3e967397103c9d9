# -----------------------------------------------------------------------------
# port_buffers.tcl : input buffers at the pins, PLL input delay
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Input buffers at the pins
# -----------------------------------------------------------------------------
# Placement draws each input's first cell to its loads, up to 150 um from the
# pin, and the timing view then lumps that wire into the pin's capacitance
# (22 fF at seed_out_ready). A buffer at the pin leaves the chip one cell's
# input and keeps the wire inside the view's arcs. The memory fabric inputs
# stay as they are, since their pins lie over lane 1, and so do the clocks.
set port_count 0
set scan_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
      [string match mem_* [$port getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest < 10 * $dbu} {
    continue
  }

  set x [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, $pin_x)) / double($dbu)}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - 2 * $dbu, $pin_y)) / double($dbu)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer]
  incr port_count

  # Scan inputs in shift are timed from the generated core clock, whose
  # latency spread up to the PLL's output a flat timer without pessimism
  # removal on inputs counts in full (26.6 ps at the fast corner). Two more
  # buffers give them that hold at the first stage. Shift setup has 4 ns.
  if {[string match scan_in* [$port getName]]} {
    for {set stage 0} {$stage < 2} {incr stage} {
      set from_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
      set buffer [insert_buffer -net [$from_net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -buffer_name scan_hold -net_name scan_hold]
      incr scan_count
    }
  }
}
utl::info FLW 970 "$port_count input ports buffered at their pins, with $scan_count scan hold buffers."

# -----------------------------------------------------------------------------
# PLL input delay
# -----------------------------------------------------------------------------
# The PLL asks 100 ps of hold at its inputs. The wire estimate reads these
# paths up to 27 ps better at the fast corner than the routed extraction,
# whose corridor wires have less capacitance, so repair stopped at 8 ps of
# real slack. Each input gets one buffer more, kept from later repair.
set pll [$block findInst u_pll]
set pll_count 0
foreach iterm [$pll getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set buffer [insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} "u_pll/[[$iterm getMTerm] getName]"]] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name pll_input -net_name pll_input]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  incr pll_count
}
utl::info FLW 971 "$pll_count PLL inputs delayed by one buffer."

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
