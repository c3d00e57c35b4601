# A spare is free while every input hangs on a spare tie net and no output
# drives anything; the metal-only ECO of a later revision uses it. The LEF
# types a flop's clock pin as a clock, not a signal.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        return 0
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}
