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
