# ============================================================================
# route_gate.tcl : fails a final stage on router violations and wiring faults
# ============================================================================

# Router violations and wiring faults fail the stage unless the pending list
# (signoff/pending, or ROUTE_GATE_PENDING where a self-test names another)
# holds the level's row, route_faults_LEVEL, LEVEL being the name of the
# level's build folder.  A listed row under which nothing fails fails too,
# as the sign-off command treats its own rows.  A failed stage's database,
# DEF and netlist are renamed STAGE.rejected.*, so that make builds the stage
# again rather than taking it for done.  A count that is not a whole number,
# or a pending list that can't be read, fails.
proc gate_routing {stage faults} {
  set level [file tail $::level_dir]
  set key route_faults_$level
  set pending signoff/pending
  if {[info exists ::env(ROUTE_GATE_PENDING)] && $::env(ROUTE_GATE_PENDING) ne ""} {
    set pending $::env(ROUTE_GATE_PENDING)
  }
  if {[catch {open $pending} stream]} {
    reject_stage $stage "pending list $pending can't be read"
  }
  set listed 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^[string map {. \\.} $key]\[ \t\]" $line]} {
      set listed 1
    }
  }
  close $stream

  set total 0
  set found {}
  dict for {name count} $faults {
    if {![string is integer -strict $count] || $count < 0} {
      reject_stage $stage "$name is '$count', not a count"
    }
    incr total $count
    lappend found "$name $count"
  }
  set found [join $found ", "]
  if {$total > 0 && !$listed} {
    reject_stage $stage "$found, and $pending has no row $key"
  }
  if {$total == 0 && $listed} {
    reject_stage $stage "nothing fails, but $pending still lists $key"
  }
  if {$total > 0} {
    puts "route gate: open ($stage of $level: $found, listed in $pending as $key)"
  } else {
    puts "route gate: pass ($stage of $level: $found)"
  }
}

proc reject_stage {stage reason} {
  puts "route gate: FAIL ($stage of [file tail $::level_dir]: $reason)"
  foreach suffix {odb def v} {
    set path $::level_dir/$stage.$suffix
    if {[file exists $path]} {
      file rename -force $path $::level_dir/$stage.rejected.$suffix
    }
  }
  exit 1
}
