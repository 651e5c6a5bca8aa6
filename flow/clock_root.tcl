# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_roots
  set start $net
  while {1} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($cell)"
    }
  }
  set clock_roots($start) $root
  return $root
}
