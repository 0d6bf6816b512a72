# pins and flip-flops of the loaded design by the names of the activity file
# A name that is not found stops the estimate, because an override that sets nothing
# would read as a measure that saves nothing.
proc activity_pin { name } {
  if { ![array exists ::activity_pins] } {
    foreach pin [get_pins -hierarchical *] {
      set ::activity_pins([string map {\\ {} / .} [get_full_name $pin]]) $pin
    }
  }
  if { ![info exists ::activity_pins($name)] } {
    error "override: no pin $name"
  }
  return $::activity_pins($name)
}

proc register_flops { register count } {
  if { ![array exists ::register_flops] } {
    foreach inst [get_cells *] {
      set name [string map {\\ {}} [get_full_name $inst]]
      if { [regsub {\$_[A-Z0-9_]+$} $name {} base] } {
        regsub {\[[0-9]+\]$} $base {} base
        lappend ::register_flops($base) $name
      }
    }
  }
  set flops [expr {[info exists ::register_flops($register)] ? $::register_flops($register) : {}}]
  if { [llength $flops] != $count } {
    error "override: register $register has [llength $flops] flip-flops, $count expected"
  }
  return $flops
}

# new activities, each {pin name, density factor, duty factor}
# Every activity is read before the first is set, so the timer propagates them only once.
proc scale_activities { scales } {
  set values {}
  foreach {name density_factor duty_factor} $scales {
    set pin [activity_pin $name]
    lassign [pin_activity $pin] density duty
    lappend values $pin [expr {$density * $density_factor}] [expr {$duty * $duty_factor}]
  }
  foreach {pin density duty} $values {
    sta::set_power_pin_activity $pin $density $duty
  }
  puts "override: [expr {[llength $values] / 3}] pins set"
}

# The first reads after the annotation fail with ORD-2018 whatever the pin, and the later ones
# succeed, so a read is tried three times.
proc pin_activity { pin } {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if { ![catch {get_property $pin activity} value] } {
      return $value
    }
  }
  error "override: no activity readable on [get_full_name $pin]: $value"
}

# clock pins of registers behind a clock gate whose enable is true in the given share of cycles
# The timer gives every pin of a clock network the full clock rate over any activity set on
# it, so the pins can only be set once the clocks are gone.
proc gated_clock_pins { registers } {
  if { [llength [all_clocks]] } {
    error "override: clocks [get_object_name [all_clocks]] are defined, so clock pins would keep their full rate"
  }
  set scales {}
  foreach {register count enable_share} $registers {
    foreach flop [register_flops $register $count] {
      lappend scales $flop.CLK $enable_share $enable_share
    }
  }
  return $scales
}

# combinational cells whose outputs reach nothing but the D pins of the given flip-flops
proc exclusive_cone { flops } {
  set block [ord::get_db_block]
  foreach flop $flops {
    set inst [$block findInst $flop]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $flop]]
    }
    if { $inst == "NULL" } {
      error "override: no instance $flop"
    }
    set ends([$inst getId]) 1
    lappend pending [[$inst findITerm D] getNet]
  }

  # cells of the fan-in, up to registers, memories and ports
  array set cone {}
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [info exists cone([$inst getId])] || ![combinational [$inst getMaster]] } {
        continue
      }
      set cone([$inst getId]) $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # drop every cell with a load outside the cone, until none is left
  set changed 1
  while { $changed } {
    set changed 0
    foreach id [array names cone] {
      set inst $cone($id)
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_id [[$load getInst] getId]
          if { !([info exists cone($load_id)] || ([info exists ends($load_id)] && [[$load getMTerm] getName] eq "D")) } {
            set outside 1
          }
        }
        if { $outside } {
          unset cone($id)
          set changed 1
          break
        }
      }
    }
  }
  return [lmap id [array names cone] { set cone($id) }]
}

proc combinational { master } {
  set name [$master getName]
  if { [$master isBlock] || [string match *lgcp* $name] || [regexp {^sg13g2_(sdf|df|dll|dlh)} $name] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
      return 1
    }
  }
  return 0
}

# signal pins of cells, with the density factor
proc cell_pins { insts factor } {
  set scales {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        lappend scales $name.[[$iterm getMTerm] getName] $factor 1.0
      }
    }
  }
  return $scales
}
