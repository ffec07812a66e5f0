# Scan replacement by odb. OpenROAD's scan_replace does not work on ASAP7, so every DFFHQN
# becomes the SDFH of the same drive and threshold voltage, keeping its name and nets.
# SDFH has only QN, like DFFHQN, so the function is unchanged and the chains invert at each
# flop. The asynchronous flops of the reset synchronizers have no scan twin and stay as they are.
# Chains are stitched by location after placement; SI stays open until then.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![string match *DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend kept "[$inst getName] $master_name"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates that synthesis tied off open with scan_en
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName]: SE is neither tied low nor on scan_en"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops swapped, [llength $kept] kept, $joined clock gates joined to scan_en"
foreach line $kept {
  puts "scan: kept $line"
}
