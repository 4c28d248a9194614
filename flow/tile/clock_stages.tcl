# STAGE GATES AGAINST THE BANKS
# The builder balances each stage gate's own tree, but takes the gate's clock
# pin as a sink of the root's tree, so the gates' flops end up 295 to 319 ps
# (group means at SS) while the bank and pointer flops, which hang on the
# ungated tree, span 317 to 348 ps. Each early stage gate gets buffers in
# front of its clock pin until its flops' mean arrival is nearest the middle
# of the bank and pointer flops' span at both corners. The flow calls this
# once the SDC has been read on the built tree (post_cts.tcl).
proc clock_group_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$out getNet] ne "NULL"} {
        lappend flops {*}[clock_group_flops [$out getNet]]
      }
    }
  }
  return $flops
}

# Late rising clk arrivals in ps, by corner, at one pin
proc clock_pin_arrival {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Mean, first and last arrival of some flops' clock pins, by corner
proc clock_group_span {names} {
  sta::worst_slack_cmd max
  set span {}
  foreach name $names {
    set pin [get_pins $name]
    dict for {corner time} [clock_pin_arrival $pin] {
      if {![dict exists $span $corner]} {
        dict set span $corner [list 0.0 1e9 -1e9]
      }
      lassign [dict get $span $corner] sum first last
      dict set span $corner [list [expr {$sum + $time / [llength $names]}] [expr {min($first, $time)}] [expr {max($last, $time)}]]
    }
  }
  if {[dict size $span] == 0} {
    utl::error FLW 966 "No propagated clk arrival at [llength $names] flops, first [lindex $names 0]"
  }
  return $span
}

# The worse corner's distance of a gate's mean arrival from its target
proc stage_gate_miss {flops target} {
  set miss 0.0
  dict for {corner span} [clock_group_span $flops] {
    set miss [expr {max($miss, abs([dict get $target $corner] - [lindex $span 0]))}]
  }
  return $miss
}

proc balance_clock_gates {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # GROUPS
  set stage_gates {}
  set late_flops {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set flops [clock_group_flops [[$inst findITerm GCLK] getNet]]
    if {[string match g_bank* [$inst getName]]} {
      lappend late_flops {*}$flops
    } else {
      lappend stage_gates $inst $flops
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf*clk_regs* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend late_flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $stage_gates] != 22 || [llength $late_flops] != 1152} {
    utl::error FLW 967 "Expected 11 stage gates and 1152 bank and pointer flops, found [expr {[llength $stage_gates] / 2}] and [llength $late_flops]"
  }

  # TARGET
  set target {}
  dict for {corner span} [clock_group_span $late_flops] {
    lassign $span mean first last
    dict set target $corner [expr {($first + $last) / 2.0}]
  }
  utl::info FLW 968 "Bank and pointer flops centred at [format {%.1f ps slow, %.1f ps fast} [dict get $target slow] [dict get $target fast]]"

  # DELAYS
  # A buffer's step (about 25 ps at SS with the wire to the gate) is known
  # only once it is in, so each one stays only if it leaves the worse corner
  # no more than 2 ps further from its target. Near ties go to the later
  # side, because a stage clocked well before the stage it feeds leaves hold
  # buffers on every path between them: with benes1 left 13 ps early rather
  # than 14 ps late, the repair after the tree inserted 3,106 hold buffers
  # against 1,753.
  set added 0
  foreach {gate flops} $stage_gates {
    set clock_pin [$gate findITerm CLK]
    set count 0
    set miss [stage_gate_miss $flops $target]
    while {$count < 6} {
      set net [$clock_pin getNet]
      set name clkdelay_[string map {. _} [$gate getName]]_$count
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set delayed [odb::dbNet_create $block ${name}_out]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin connect $delayed
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set after [stage_gate_miss $flops $target]
      if {$after > $miss + 2.0} {
        $clock_pin disconnect
        $clock_pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        estimate_parasitics -placement
        break
      }
      set miss $after
      incr count
      incr added
    }
    set span [clock_group_span $flops]
    utl::info FLW 965 [format "%s: %d delay buffers, flops at %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
      [$gate getName] $count {*}[lrange [dict get $span slow] 1 2] {*}[lrange [dict get $span fast] 1 2]]
  }
  utl::info FLW 964 "$added delay buffers ahead of the stage gates"
}
