# ===========================================================================
# scan_swap.tcl : replaces flops by their SDFH scan twins
# ===========================================================================

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Every flop whose master matches a twin pattern is rebuilt from the twin
# master under its own name, with D, CLK and QN on their old nets and SE on
# the scan enable. SI stays open until the chains are stitched. Flops under
# an excluded name and flops without a twin are counted and left alone.
proc swap_scan_flops {twins exclude scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set se_port [$block findBTerm $scan_enable]
  if {$se_port eq "NULL"} {
    error "no port $scan_enable to drive the scan enables"
  }
  set se_net [$se_port getNet]
  if {$se_net eq "NULL"} {
    set se_net [odb::dbNet_create $block $scan_enable]
    $se_port connect $se_net
  }

  set swapped 0
  set excluded 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match DFF* $master_name]} { continue }
    if {[matches_any [$inst getName] $exclude]} {
      incr excluded
      continue
    }
    set twin_name ""
    foreach {from to} $twins {
      if {[regexp $from $master_name]} {
        set twin_name [regsub $from $master_name $to]
        break
      }
    }
    if {$twin_name eq ""} {
      dict incr kept $master_name
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name of $master_name is not in the libraries"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $se_net
    if {$dont_touch} { $new setDoNotTouch 1 }
    if {$group ne "NULL"} { $group addInst $new }
    incr swapped
  }

  puts "scan swap: $swapped flops swapped, $excluded excluded"
  dict for {master count} $kept {
    puts "scan swap: $count $master without a scan twin stay unscanned"
  }
  return $swapped
}
