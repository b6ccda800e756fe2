# SCHEDULE
# The router's own search-and-repair table, one row per iteration: window size and offset in gcells, maze
# iterations, route shape, marker and fixed shape costs, marker decay, rip-up mode (0 violations only, 1 all,
# 2 near violations, 3 unrouted nets only) and guide following.
set schedule {
  {7 0 3 8 0 8 0.95 1 1}  {7 -2 3 8 8 8 0.95 1 1}  {7 -5 3 8 8 8 0.95 1 1}
  {7 0 8 8 32 16 0.95 0 0}  {7 -1 8 8 32 16 0.95 0 0}  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}  {7 -4 8 8 32 16 0.95 0 0}  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}  {7 0 8 16 32 24 0.95 0 0}  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}  {7 -3 8 16 32 24 0.95 0 0}  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}  {7 -6 8 16 32 32 0.95 0 0}  {7 -3 8 8 32 32 0.95 1 0}
  {7 0 8 32 32 32 0.95 0 0}  {7 -1 8 32 32 32 0.95 0 0}  {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0}  {7 -4 8 32 32 80 0.95 0 0}  {7 -5 8 8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0}  {5 -2 8 8 32 80 0.95 1 0}  {7 0 8 64 64 80 0.95 0 0}
  {7 -1 8 64 64 80 0.95 0 0}  {7 -2 8 64 64 80 0.95 0 0}  {7 -3 8 64 64 80 0.95 0 0}
  {7 -4 8 8 32 400 0.95 2 0}  {7 -5 8 64 64 400 0.95 0 0}  {7 -6 8 64 64 400 0.95 0 0}
  {3 -1 8 8 32 400 0.95 1 0}  {7 0 8 128 128 400 0.95 0 0}  {7 -1 8 128 128 400 0.95 0 0}
  {7 -2 8 128 128 400 0.95 0 0}  {7 -3 8 8 32 400 0.95 2 0}  {7 -4 8 128 128 400 0.95 0 0}
  {7 -5 8 128 128 400 0.95 0 0}  {7 -6 8 128 128 800 0.99 0 0}  {3 -2 8 8 32 800 0.99 1 0}
  {7 0 16 128 128 800 0.99 0 0}  {7 -1 16 128 128 800 0.99 0 0}  {7 -2 16 8 32 800 0.99 2 0}
  {7 -3 16 128 128 800 0.99 0 0}  {7 -4 16 128 128 800 0.99 0 0}  {7 -5 16 128 128 800 0.99 0 0}
  {7 -6 16 128 128 800 0.99 0 0}  {3 0 8 8 32 800 0.99 1 0}  {7 0 32 256 256 800 0.999 0 0}
  {7 -1 32 8 32 800 0.999 2 0}  {7 -2 32 256 256 800 0.999 0 0}  {7 -3 32 256 256 800 0.999 0 0}
  {7 -4 32 256 256 800 0.999 0 0}  {7 -5 32 256 256 800 0.999 0 0}  {7 -6 32 256 256 800 0.999 0 0}
  {3 -1 8 8 32 800 0.999 1 0}  {7 0 64 8 32 800 0.999 2 0}  {7 -1 64 512 512 800 0.999 0 0}
  {7 -2 64 512 512 800 0.999 0 0}  {7 -3 64 512 512 800 0.999 0 0}  {7 -4 64 512 512 800 0.999 0 0}
  {7 -5 64 512 512 800 0.999 0 0}  {7 -6 64 512 512 800 0.999 0 0}
}

# STEPS
# A new session on a routed database has no violation markers, and a repair step without markers does nothing, so a
# session that starts from a database opens with the marker pass: rip-up mode 3 over the whole die, which routes the
# nets without wires and records the violations. It must be the session's first step, because later steps see only
# nets that already have wires. The empty pass has its window offset past the die. It ends the router's first
# iteration, whose windows would take net boundaries from the global route instead of the wires, in a session that
# still holds its markers.
set marker_pass {7 0 3 8 0 8 0.95 3 0}
set empty_pass {7 1000000 3 8 0 8 0.95 3 0}

# The caller sets route_args, route_log (the whole output) and step_log (the last command's output).
proc router {command} {
  set failed [catch {tee -file $::step_log $command} message]
  set stream [open $::step_log]
  set text [read $stream]
  close $stream
  set stream [open $::route_log a]
  puts -nonewline $stream $text
  close $stream
  if {$failed} {
    error $message
  }
  return $text
}

# DRT-1231 names a pin without an access point. The nets of the pins named lose their wires, so that the marker
# pass of the next session routes them again.
proc nets_without_access {} {
  set block [ord::get_db_block]
  set stream [open $::step_log]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,'"()]+/[^\s,'"().]+} $line] {
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc remove_net_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    # A net that is routed again gets back the rule that release_routed_ndrs took off it.
    if {$net ne "NULL" && [info exists ::released_ndrs] && [dict exists $::released_ndrs $name]} {
      $net setNonDefaultRule [dict get $::released_ndrs $name]
      set ::released_ndrs [dict remove $::released_ndrs $name]
    }
  }
  return $count
}

# NON-DEFAULT RULES IN A NEW SESSION
# A new router session on a routed database reads the wires of a net with a non-default rule under that rule's
# spacing at every shape, at its pins too, where the session that routed the net let its pin access shapes stand
# at the default spacing. On the flow's example design (gcd, whose tree root has the tree builder's double-spacing
# rule), a marker pass in a new session on a route that its own session had ended at zero found 4 M1 spacing
# violations, all between the root net's pin shapes and the cells that it drives, and none with the rule taken off.
# So the route session takes the rule off each net that keeps its wires, whose shapes it does not change, and
# restore_ndrs puts every rule back before the database is written. A net without wires keeps its rule and is
# routed under it.
set ::released_ndrs [dict create]
proc release_routed_ndrs {} {
  set ::released_ndrs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    dict set ::released_ndrs [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  puts "Route: non-default rules taken off [dict size $::released_ndrs] nets that keep their wires"
  return [dict size $::released_ndrs]
}

# Puts the rules back and checks that every net released has its rule again. Stops the flow otherwise.
proc restore_ndrs {{restore 1}} {
  set block [ord::get_db_block]
  if {$restore} {
    dict for {name rule} $::released_ndrs {
      [$block findNet $name] setNonDefaultRule $rule
    }
  }
  set missing {}
  dict for {name rule} $::released_ndrs {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" ||
        [[$net getNonDefaultRule] getName] ne [$rule getName]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "non-default rules not restored: [lrange $missing 0 9]"
  }
  puts "Route: non-default rules restored on [dict size $::released_ndrs] nets"
}

# Runs one step, and after a DRT-1231 ends the session, takes up the nets named and opens a new session with
# pin access and a marker pass, then runs the step again unless it was that marker pass. Returns the step's log.
# With route_restart_file set, the nets named are added to that file and the session stops instead: the failed
# session's end writes its partial routes, and in the second round of run R13's ECO route, whose DRT-1231 came at
# 55% of the marker pass, 63 nets came out of it with pins that their wires did not reach (checkConnectivity),
# and the router crashed. The caller then starts again from its database, without those nets' wires.
set retries 0
proc route_step {arguments} {
  while {[catch {router [concat drt::step_dr $arguments]} message]} {
    set names [nets_without_access]
    if {[llength $names] && [info exists ::route_restart_file]} {
      set stream [open $::route_restart_file a]
      puts $stream [join $names "\n"]
      close $stream
      error "Route: DRT-1231 on [join $names], restart without their wires: $message"
    }
    if {![llength $names] || [incr ::retries] > 4} {
      error "detailed route step failed: $message"
    }
    catch {drt::step_end}
    puts "Route: DRT-1231, wires of [remove_net_wires $names] nets removed: [join $names]"
    while {[catch {router [concat detailed_route $::route_args]} message] ||
           [catch {router [concat drt::step_dr $::marker_pass]} message]} {
      set names [nets_without_access]
      if {![llength $names] || [incr ::retries] > 4} {
        error "detailed route failed: $message"
      }
      catch {drt::step_end}
      puts "Route: DRT-1231, wires of [remove_net_wires $names] nets removed: [join $names]"
    }
    # The new session has just run the marker pass. Run R12's ECO route ran it a second time here (45 min) when
    # the failed step was the marker pass itself.
    if {$arguments eq $::marker_pass} {
      return $message
    }
  }
  return $message
}


# GUIDES
# A net with pins and without wires must have global-route guides before a route step, or the router has nothing to
# follow. Stops the flow otherwise.
proc check_guides {} {
  set unrouted 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr unrouted
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  puts "Route: $unrouted nets without wires, [llength $unguided] of them without guides"
  if {[llength $unguided]} {
    error "nets without wires and without guides: [lrange $unguided 0 9]"
  }
}
