# ============================================================================
# buffer_chains.tcl : removal of series buffers left by setup repair
# ============================================================================

# Setup repair strings rebuffer cells in series on a side path, each driving
# only the next one. In run 24 a chain of 12 buf_2 cells added 1.4 ns to the
# worst path into u_context.forward_context. Chains of min_length or more are
# removed so that the next repair starts from the plain net.
proc buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        dict set next $name [lindex $loads 0]
        dict set previous [lindex $loads 0] $name
      }
    }
  }

  set names {}
  dict for {name successor} $next {
    if {[dict exists $previous $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }

  return $names
}

# remove_buffers with no names strips every buffer, the clock tree too.
proc remove_buffer_chains {stage min_length} {
  set names [buffer_chains $min_length]
  puts "$stage: [llength $names] buffers in chains of $min_length or more removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
