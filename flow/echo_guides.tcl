# Echo-tap guides: the split of clock gates by copy and tap, and a tap's cone

# Index of the copy or tap that a cell belongs to, or "" for the rest
proc echo_index {name} {
  if {[regexp {^g_echo\\\[([0-9]+)\\\]\.} $name -> index]} {
    return $index
  }
  return ""
}

# A clock gate whose registers lie in more than one history copy or echo tap gets a copy of its
# own for each of them, on the same clock, enable and test enable, so that no gated net spans the
# wings. The first copy or tap keeps the gate unless registers outside the copies share it.
proc split_echo_gates {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set by_index [dict create]
    set others 0
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      set index [echo_index [[$iterm getInst] getName]]
      if {$index eq ""} {
        incr others
        continue
      }
      dict lappend by_index $index $iterm
    }
    if {[dict size $by_index] + ($others > 0) < 2} continue
    set keep [expr {$others ? "" : [lindex [dict keys $by_index] 0]}]
    dict for {index iterms} $by_index {
      if {$index eq $keep} continue
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_e$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_e$index"]
      [$gate findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
  }
  return $added
}

# A tap's cone: its registers, every cell whose loads all lie in the cone (its multiplies and
# sums), and the clock gates whose registers all lie in it
proc tap_cone {tap} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string first $tap. [$inst getName]] == 0} {
      dict set members [$inst getName] 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $members] {
      foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set inst [$driver getInst]
          set master [$inst getMaster]
          if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set inside 1
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set members [$inst getName] 1
            set changed 1
          }
        }
      }
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set loads 0
    set outside 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {![dict exists $members [[$iterm getInst] getName]]} {
        incr outside
      }
    }
    if {$loads && !$outside} {
      dict set members [$inst getName] 1
      lappend gates $inst
    }
  }
  return [list [dict keys $members] $gates]
}
