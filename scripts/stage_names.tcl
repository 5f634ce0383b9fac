# ============================================================================
# stage_names.tcl : register stages of the unlimited pipelines
# ============================================================================

# The flattener, the scheduler and its spine injector, and the video input
# and output stages carry no stage limit.  Their registers are reported by
# unit and stage: sN_ and rN_ by their number, the video delays by the index
# of their generate block (g_lag[N], g_delay[N] are stage N), the scheduler's
# spine registers as "spine", the video output port registers as s51, and
# every other register of these units as "other".
set other_pipelines {
  u_flatten   flattener
  u_sched     scheduler
  u_video_in  video_in
  u_video_out video_out
}

# {pipeline unit stage} of a register of the top, or {} outside these units
proc other_stage {register} {
  set parts [split [regsub -all {\[\d+\]} $register ""] "./"]
  set unit [join [lsearch -all -inline -glob [lrange $parts 0 end-1] u_*] .]
  set name [lindex $parts end]
  set pipeline ""
  foreach {prefix label} $::other_pipelines {
    if {$unit eq $prefix || [string match $prefix.* $unit]} {
      set pipeline $label
    }
  }
  if {$pipeline eq ""} {
    return {}
  }

  if {[regexp {^([sr])(\d+)_} $name -> letter number]} {
    set stage $letter$number
  } elseif {[regexp {(?:^|[./])g_(?:lag|delay)\[(\d+)\][./]} $register -> number]} {
    set stage s$number
  } elseif {$pipeline eq "scheduler" && [string match spine_* $name]} {
    set stage spine
  } elseif {$pipeline eq "video_out" && [string match vout_* $name]} {
    set stage s51
  } else {
    set stage other
  }
  list $pipeline $unit $stage
}

# Report order: pipelines as listed above, then unit, then stage number,
# with spine and other last
proc other_order {a b} {
  set rank {}
  foreach {prefix label} $::other_pipelines {
    lappend rank $label
  }
  set order [expr {[lsearch $rank [lindex $a 0]] - [lsearch $rank [lindex $b 0]]}]
  if {$order != 0} {
    return $order
  }
  set order [string compare [lindex $a 1] [lindex $b 1]]
  if {$order != 0} {
    return $order
  }
  expr {[stage_rank [lindex $a 2]] - [stage_rank [lindex $b 2]]}
}

proc stage_rank {stage} {
  if {[regexp {^[sr](\d+)$} $stage -> number]} {
    return $number
  }
  expr {$stage eq "spine" ? 1000 : 2000}
}

# ----------------------------------------------------------------------------
# Limited pipelines
# ----------------------------------------------------------------------------
# The registers of the evaluator, chain and falloff pipelines that carry no
# sN_ name take their stage from the pipeline by these rules (unit, register
# name, stage).  The reset chain register is the tile's west port register of
# the reset, clocked with the lead group's stage 0.  The shadow coefficients
# take the stage 0 spine register with stage 1, and the active ones are
# swapped at line start in the edge that writes stage 2.  The curve memory
# registers its request from stage 43 (stage 44) and its read data beside
# s46_fraction (stage 46).  A register of the curve write delay (g_write[N])
# is stage N.
set stage_rules {
  u_ctrl                    rst_chain_n  0
  u_eval                    shadow_*     1
  u_eval                    active_*     2
  u_falloff.u_lane.u_curve  request_*    44
  u_falloff.u_lane.u_curve  rdata        46
  u_falloff.u_lane          alpha        49
}

# {unit stage} of a register of a limited pipeline, with the stage number of
# its sN_ name, of its write delay block or of its rule, or "" where none of
# them places it
proc limited_stage {register} {
  set parts [split [regsub -all {\[\d+\]} $register ""] "./"]
  set unit [join [lsearch -all -inline -glob [lrange $parts 0 end-1] u_*] .]
  set name [lindex $parts end]
  if {[regexp {^s(\d+)_} $name -> number]} {
    return [list $unit $number]
  }
  if {$unit eq "u_falloff" && [regexp {(?:^|[./])g_write\[(\d+)\][./]} $register -> number]} {
    return [list $unit $number]
  }
  regsub {\$.*$} $name "" base
  foreach {rule_unit pattern number} $::stage_rules {
    if {$unit eq $rule_unit && [string match $pattern $base]} {
      return [list $unit $number]
    }
  }
  list $unit ""
}

# Whether a unit's registers are limited, for a list of unit patterns such
# as {u_falloff u_falloff.*} at the top and * in the tile
proc limited_unit {unit patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  return 0
}
