# SCAN HOLD BRANCHES
# Shift sees every functional path with 40 ns to spare, so it pads a scan
# input's hold at the driver that the scan input shares with functional
# loads. In the ECO of E8 such a delay cell put 1.48 ns onto the port B
# address compare (setup -1.41 ns); at global route on E11 one put 1.06 ns
# onto the BIST enable's fanout to the pin registers (setup -0.94 ns).
# Functional cell pins behind each new delay chain move back ahead of it,
# chains left without loads are removed, and the bist and func hold repair
# that follows pads only the paths that need it.
proc scan_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins $iterm
    } elseif {[string match *buf* [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
      lappend pins {*}[scan_inputs [[$load findITerm X] getNet]]
    }
  }
  return $pins
}

proc scan_hold_branches {block existing} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set head_net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![dict exists $existing [$driver getName]] && [string match hold* [$driver getName]]} continue
    set chain [list $inst]
    while {[llength $chain]} {
      set chain [lassign $chain cell]
      set padded [[$cell findITerm X] getNet]
      foreach iterm [$padded getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $existing [$load getName]] && [string match hold* [$load getName]]} {
          lappend chain $load
        } elseif {[[$iterm getMTerm] getName] ne "SCD" && ![[$load getMaster] isBlock]} {
          # A buffer moves ahead with its functional loads, and the scan
          # inputs behind it come onto the padded net.
          if {[string match *buf* [[$load getMaster] getName]]} {
            set out [[$load findITerm X] getNet]
            set functional 0
            foreach pin [$out getITerms] {
              if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD"} {
                incr functional
              }
            }
            if {$functional == 0} continue
            foreach scan [scan_inputs $out] {
              $scan disconnect
              $scan connect $padded
            }
          }
          $iterm disconnect
          $iterm connect $head_net
          incr moved
        }
      }
    }
  }
  set unloaded 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]] || ![string match hold* [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    incr unloaded $removed
  }
  return "$moved functional loads moved ahead of scan hold padding, $unloaded delay cells removed"
}
