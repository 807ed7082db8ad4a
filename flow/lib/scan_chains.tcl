# SCAN CHAINS
# The chains are stitched here by location instead of by execute_dft_plan, which adds scan ports beyond the RTL's
# eight and can end a chain on a synchronizer's first stage. Every chain stays in one clock domain, so none needs a
# lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no $name pin"
  }
  return $iterm
}

proc output_net {inst} {
  set iterm [scan_pin $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's second stage follows its first in the chain, so that the first stage drives only that flop. The
# second stage is found through any buffers that placement has already put between them.
set seconds [dict create]
foreach inst [$block getInsts] {
  if {![string match *.stage1_q* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set nets [list [output_net $inst]]
  set second ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [[$next getMaster] findMTerm SCD] ne "NULL"} {
        set second $next
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$next getMaster] getName]]} {
        lappend nets [[$next findITerm X] getNet]
      }
    }
  }
  if {$second eq ""} {
    error "[$inst getName] drives no second stage"
  }
  dict set seconds [$inst getName] $second
  dict set seconds [$second getName] {}
}

# Domains, with the flops of each in a snake over 40 um bands, so that neighbours in a chain are neighbours on the die
set domains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  if {[llength [all_registers -fall_clock $clock]]} {
    error "$clock has falling-edge registers, which a rising-edge chain cannot take in order"
  }
  set keyed {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      error "[$inst getName] is not a scan flop"
    }
    if {[dict exists $seconds [$inst getName]] && [dict get $seconds [$inst getName]] eq ""} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / (40 * $dbu)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend flops $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend flops [dict get $seconds [$inst getName]]
    }
  }
  dict set domains $clock $flops
}

# Stitching
set enable [[$block findBTerm scan_en] getNet]
dict for {clock flops} $domains {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set count [llength $chains]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  set start 0
  foreach chain $chains {
    set stop [expr {min($start + $length, [llength $flops]) - 1}]
    if {$chain == [lindex $chains end]} {
      set stop [expr {[llength $flops] - 1}]
    } elseif {[string match *.stage1_q* [[lindex $flops $stop] getName]]} {
      incr stop
    }
    set members [lrange $flops $start $stop]
    set start [expr {$stop + 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set data [scan_pin $inst SCD]
      $data disconnect
      $data connect $previous
      set shift [scan_pin $inst SCE]
      $shift disconnect
      $shift connect $enable
      set previous [output_net $inst]
    }
    if {[string match *.stage1_q* [[lindex $members end] getName]]} {
      error "chain $chain would end on the synchronizer stage [[lindex $members end] getName]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "scan chain $chain: $clock, [llength $members] flops"
  }
}
