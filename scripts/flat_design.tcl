# ============================================================================
# flat_design.tcl : both routed levels linked flat, one corner
# ============================================================================

set corner      $::env(FLAT_CORNER)
set top         $::env(FLAT_TOP)
set tile_module $::env(FLAT_TILE)
set out_dir     $::env(FLAT_DIR)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each level's netlist and SPEF come from one session on one database, whose
# path and hash the extraction's signature holds.
set inputs [dict create \
  top_netlist  $::env(FLAT_TOP_NETLIST)  top_spef  $::env(FLAT_TOP_SPEF) \
  tile_netlist $::env(FLAT_TILE_NETLIST) tile_spef $::env(FLAT_TILE_SPEF) \
  constraints  $::env(SDC_FILE)]
dict for {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat design: $name $path is missing or empty"
  }
}

set sources {}
foreach level [list $top $tile_module] signature [list $::env(FLAT_TOP_SOURCE) $::env(FLAT_TILE_SOURCE)] {
  if {![file isfile $signature]} {
    error "flat design: signature $signature of the $level database is missing"
  }
  # The first line holds the settings, empty in the ECOs' signatures.
  set stream [open $signature]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  lassign [lindex $lines 1] hash database
  lappend sources [format "%-9s %s (sha256 %s)" $level $database [string range $hash 0 11]]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The macros' typical views serve every corner, as in the flow; the
# constraints derate them by 10%.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $tile_module" *] {
  get_full_name $cell
}]]
if {![llength $tiles]} {
  error "flat design: $top holds no instance of $tile_module"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The tile's SPEF is read once for every copy, under that copy's path.  The
# extraction rules have one corner, so the same files serve SS and FF.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read after the parasitics and with the tree built, so that its
# port budgets count from the registers' mean arrival on the routed wires.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics is allowed only where its net has no load, such
# as the unused carry output of an adder or an unread SRAM bit.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "flat design: unparsed annotation report"
}
set floating 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
if {$floating + [llength $unannotated] != $unannotated_count} {
  error "flat design: $unannotated_count unannotated drivers reported, [expr {$floating + [llength $unannotated]}] read"
}
set annotation_faults [expr {[llength $unannotated] + $partial_count}]

# Lines that every report of the session starts with
proc report_header {out title} {
  puts $out "$title"
  puts $out "corner $::corner, [llength $::tiles] copies of $::tile_module ([lindex $::tiles 0] to [lindex $::tiles end]), constraints $::env(SDC_FILE)"
  foreach line $::sources {
    puts $out "database  $line"
  }
  puts $out "netlists  $::env(FLAT_TOP_NETLIST), $::env(FLAT_TILE_NETLIST)"
  puts $out "spef      $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) once for each copy"
  puts $out [format "annotation: %d drivers without parasitics, %d of them on nets without loads; %d partly annotated" \
    $::unannotated_count $::floating $::partial_count]
  foreach name [lrange $::unannotated 0 9] {
    puts $out "  no parasitics: $name"
  }
}

# Level of a pin or port: the tile copy that holds it, or the top
proc level_of {name} {
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $::tiles} {
    return $instance
  }
  return $::top
}
