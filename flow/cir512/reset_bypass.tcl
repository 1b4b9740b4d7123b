# RESET BYPASS TERMS
# Synthesis built a gate of u_ahb's core_ready logic as !((second & rst_n) | mux), where the
# scan bypass mux gives rst_n when scan_mode is 1 and the synchronizer's
# second stage otherwise. The AND term is redundant, since mux is 1 wherever
# the AND is, but it takes rst_n into hclk logic past the mux, and sign-off's
# crossing search, which cuts only at scan_mode's constant, then finds rst_n
# reaching u_ahb's state, response and request registers in func mode. Each
# such AND input is moved from rst_n to the mux's output, which gives
# !((second & mux) | mux), the same function, with rst_n left on the mux and
# the synchronizer's first stage alone. This runs before any buffer is added,
# so that the nets compared below are the synthesized ones.
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set moved 0
foreach iterm [load_iterms $reset_net] {
  set gate [$iterm getInst]
  if {![string match "sg13g2_a21oi_*" [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ni {A1 A2}} {
    continue
  }
  set other_pin [expr {[[$iterm getMTerm] getName] eq "A1" ? "A2" : "A1"}]
  set other [pin_net $gate $other_pin]
  set bypass [pin_net $gate B1]
  if {$other eq "NULL" || $bypass eq "NULL"} {
    continue
  }

  # B1 must be the bypass mux, with rst_n on A1 and the AND's other input on A0.
  set mux ""
  foreach driver [$bypass getITerms] {
    if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
      set mux [$driver getInst]
    }
  }
  if {$mux eq "" || ![string match "sg13g2_mux2_*" [[$mux getMaster] getName]]} {
    continue
  }
  if {[pin_net $mux A1] ne $reset_net || [pin_net $mux A0] ne $other} {
    continue
  }

  $iterm disconnect
  $iterm connect $bypass
  incr moved
  utl::info FLW 1021 "[$gate getName]/[[$iterm getMTerm] getName] moved from rst_n to [$bypass getName], the output of bypass mux [$mux getName]"
}
utl::info FLW 1022 "Redundant rst_n terms behind the scan bypass moved onto the mux: $moved"
