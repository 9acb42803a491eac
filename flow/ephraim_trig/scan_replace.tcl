# Scan flops in place of the top's own flops, shift enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  utl::error FLW 401 "scan_en drives nothing"
}

# The scan flop has two more pins, so odb can't swap the master in place: a
# new instance of the same name takes over the old one's nets. The reset
# synchronizer is bypassed in test_mode and stays out of the chains.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_master $old_master]} continue
  set name [$inst getName]
  if {[string match *reset_sync* $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set master [$db findMaster [dict get $scan_master $old_master]]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 402 "cannot create scan flop $name"
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  incr replaced
}
if {$replaced == 0} {
  utl::error FLW 403 "no flop to replace"
}
utl::info FLW 404 "$replaced scan flops, $kept flops of the reset synchronizer kept"
