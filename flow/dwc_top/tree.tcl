# Clock tree procs of the top: one tap buffer for each region of registers
# and for each clock gate, fed from a junction in the spine by a chain of
# buffers, with the chains padded until every tap reaches the slowest one,
# and a trunk from the clock port to the junction that carries the rest.

proc tree_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc tree_um {value} {
  return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

# A point at a share of the way along a path of {x y} corners.
proc tree_along {path share} {
  set total 0.0
  set lengths {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set wanted [expr {$total * $share}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] length $lengths {
    if {$wanted <= $length || $length == 0} {
      set part [expr {$length > 0 ? $wanted / $length : 0.0}]
      return [list [expr {int([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $part)}] \
        [expr {int([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $part)}]]
    }
    set wanted [expr {$wanted - $length}]
  }
  return [lindex $path end]
}

proc tree_path_length {path} {
  set total 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    incr total [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

# The way from the junction to a tap keeps to rows: down the spine and along
# a fabric strip for a tap in a strip or in the west column, else along the
# centre channel first. The west end of the channel is full of the activation
# bus, so the clock keeps out of it.
proc tree_path {junction tap strips west lanes} {
  lassign $junction jx jy
  lassign $tap tx ty
  lassign $strips south north
  if {$ty < $south || $ty > $north} {
    return [list $junction [list $jx $ty] $tap]
  }
  if {$tx < $west} {
    set lane [lindex $lanes [expr {$ty < $jy ? 0 : 1}]]
    return [list $junction [list $jx $lane] [list $tx $lane] $tap]
  }
  return [list $junction [list $tx $jy] $tap]
}

# SINK GROUPS
# Every load of the clock net joins a group: a clock gate alone, a register by
# the grid cell it sits in. Returns a dict of group name to its pins.
proc tree_group_sinks {net cell_width bands} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set groups gate_[dict size $groups] [list $iterm]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "tree: [$inst getName]/[[$iterm getMTerm] getName] on the clock net is no register clock pin"
    }
    lassign [$iterm getAvgXY] ok x y
    set column [expr {int($x / [tree_um $cell_width])}]
    set band 0
    foreach edge $bands {
      if {$y < [tree_um $edge]} break
      incr band
    }
    dict lappend groups region_${band}_$column $iterm
  }
  return $groups
}

# Clock gates of one kind (the same name but for indices) that sit close
# together share one tap and chain, because a chain padded to the slowest tap
# costs about as much power as the registers behind a small gate. Gates
# within distance um of a group's first gate join it. A gate in keep, or one
# whose registers spread wider than reach, stays alone.
proc tree_cluster_gates {groups distance reach keep} {
  set loose {}
  set merged [dict create]
  dict for {name iterms} $groups {
    set inst [[lindex $iterms 0] getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $keep \
        || [tree_gate_reach $inst] > $reach} {
      dict set merged $name $iterms
      continue
    }
    lassign [[lindex $iterms 0] getAvgXY] ok x y
    lappend loose [list $y $x $name $iterms [regsub -all {\\?\[\d+\\?\]} [$inst getName] ""]]
  }
  set limit [tree_um $distance]
  set clusters {}
  foreach entry [lsort -integer -index 0 $loose] {
    lassign $entry y x name iterms kind
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y seed_name members seed_kind
      if {$kind eq $seed_kind && abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
        lset clusters $index [list $seed_x $seed_y $seed_name [concat $members $iterms] $kind]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y $name $iterms $kind]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x y name members
    dict set merged $name $members
    if {[llength $members] > 1} {
      puts "tree: $name taps [llength $members] clock gates: [lmap iterm $members { [$iterm getInst] getName }]"
    }
  }
  return $merged
}

# The extra aim in ps of a tap whose registers, or clock gates, mostly match
# a pattern of ::clock(late_registers), else 0.
proc tree_tap_skew {names} {
  if {![info exists ::clock(late_registers)] || ![llength $names]} {
    return 0.0
  }
  foreach {pattern skew} $::clock(late_registers) {
    set hits 0
    foreach name $names {
      if {[regexp $pattern $name]} {
        incr hits
      }
    }
    if {2 * $hits > [llength $names]} {
      return $skew
    }
  }
  return 0.0
}

# Register clock pins behind a group's pins, through clock gates, as STA
# pins, at most count of them spread over the group.
proc tree_sample {iterms count} {
  set pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set every [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $every} {
    lappend sample [lindex [get_pins [lindex $pins $index]] 0]
  }
  return $sample
}

proc tree_mean {pins corner} {
  return [clock_mean [lmap pin $pins { clock_arrival $pin $corner }]]
}

# TAPS
# Moves the group's pins onto a tap buffer at their centre and returns the
# tap's input pin.
proc tree_add_tap {name iterms master} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set cell [clock_new_buffer $master ${name}_tap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net [tree_new_net ${name}_tap_net]
  [$cell findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

# Rebuilds the chain of count buffers between the junction net and the tap,
# spread evenly along the path. On a chain listed in ::tree_padding, the
# buffers beyond one a repeater distance take the listed master and come
# first, so that the junction net carries their inputs.
proc tree_set_chain {name junction_net tap path count master} {
  set padding 0
  if {[info exists ::tree_padding] && [dict exists $::tree_padding $name]} {
    set repeaters [expr {int([tree_path_length $path] / [tree_um $::clock(repeater_distance)])}]
    set padding [expr {max(0, $count - $repeaters)}]
    set filler [[ord::get_db] findMaster [dict get $::tree_padding $name]]
  }
  set block [ord::get_db_block]
  set index 0
  while {[set old [$block findInst ${name}_chain_$index]] ne "NULL"} {
    set out [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $out
    incr index
  }
  set head [$tap findITerm A]
  $head disconnect
  set feed $junction_net
  for {set index 0} {$index < $count} {incr index} {
    lassign [tree_along $path [expr {double($index) / $count}]] x y
    set cell [clock_new_buffer [expr {$index < $padding ? $filler : $master}] ${name}_chain_$index $x $y]
    [$cell findITerm A] connect $feed
    set feed [tree_new_net ${name}_chain_${index}_net]
    [$cell findITerm Y] connect $feed
  }
  $head connect $feed
}

# A tap for the pins, fed by a chain from the source net that starts at
# start, with a repeater every distance before padding. Returns its entry.
proc tree_add_group {name iterms source start strips distance offset sample_size master} {
  lassign $strips strip_edges west lanes
  set sample [tree_sample $iterms $sample_size]
  set tap [tree_add_tap $name $iterms $master]
  lassign [[$tap findITerm A] getAvgXY] ok x y
  set path [tree_path $start [list $x $y] $strip_edges $west $lanes]
  set count [expr {[tree_path_length $path] / [tree_um $distance]}]
  tree_set_chain $name $source $tap $path $count $master
  return [list $tap $path $count $offset $sample $source {}]
}

# Largest side of the box around the registers behind a clock gate, in um.
proc tree_gate_reach {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# BALANCE
# Pads the chains of one team until each tap reaches the team's slowest tap
# before padding, plus its own offset, in rounds, each from fresh estimates.
# taps is a dict of name to {tap path count offset sample source team}.
# A target given in fixed holds the team to it in place of its slowest tap.
proc tree_balance {taps team master step rounds corner {fixed ""}} {
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    set slowest -1e9
    dict for {name tap} $taps {
      if {[lindex $tap 6] ne $team} continue
      set mean [tree_mean [lindex $tap 4] $corner]
      dict set means $name $mean
      # The target comes from the offsets before routed corrections, so that
      # a correction moves its own tap and not the whole tree.
      set base [lindex $tap 3]
      if {[info exists ::tree_correction] && [dict exists $::tree_correction $name]} {
        set base [expr {$base - [dict get $::tree_correction $name]}]
      }
      set slowest [expr {max($slowest, $mean - $base)}]
    }
    if {$round == 0} {
      set target [expr {$fixed eq "" ? $slowest : $fixed}]
    }
    set changed 0
    dict for {name tap} $taps {
      lassign $tap cell path count offset sample source member
      if {$member ne $team} continue
      set error [expr {$target + $offset - [dict get $means $name]}]
      set more [expr {int(round($error / $step))}]
      if {$round == $rounds || $more == 0 || $count + $more < 0} continue
      set count [expr {$count + $more}]
      tree_set_chain $name $source $cell $path $count $master
      dict set taps $name [lreplace $tap 2 2 $count]
      incr changed
    }
    puts [format "tree: team '%s' round %d, target %.1f ps, slowest tap %.1f ps, %d chains changed" $team $round $target $slowest $changed]
    if {$changed == 0} break
  }
  dict for {name tap} $taps {
    if {[lindex $tap 6] ne $team} continue
    puts [format "tree: %s %d chain buffers, %.1f ps, offset %.0f ps" $name [lindex $tap 2] [dict get $means $name] [lindex $tap 3]]
  }
  set ::tree_target($team) $target
  return $taps
}

# SPLITTERS
# Every chain starts at the junction, so its output net carries some fifty
# buffer inputs. The kit gives each input pin a capacitance range, and the
# timer takes the low end for early arrivals and the high end for late ones:
# on that one net the two differed by 27 fF, and early and late arrivals at
# the fabric flops came 31 ps apart with no derate, 12 ps of it at the
# junction alone. Chains with padding to spare move behind a few splitter
# buffers beside the junction, about ten chains each, and give up the
# buffers that the splitter's delay replaces. The slow chains, which set the
# target, stay on the junction. Returns the taps with their new sources.
proc tree_split {taps junction_net junction_at distance master min_padding per_splitter give_up} {
  lassign $junction_at jx jy
  set movable {}
  dict for {name tap} $taps {
    lassign $tap cell path count offset sample source team
    if {$team ne "" || $source ne $junction_net} continue
    set padding [expr {$count - [tree_path_length $path] / [tree_um $distance]}]
    if {$padding < $min_padding} continue
    lassign [[$cell findITerm A] getAvgXY] ok x y
    lappend movable [list [expr {atan2($y - $jy, $x - $jx)}] $name]
  }
  set movable [lsort -real -index 0 $movable]
  if {![llength $movable]} {
    puts "tree: no chain has the padding to move behind a splitter"
    return $taps
  }
  set splitters [expr {max(1, int(ceil([llength $movable] / double($per_splitter))))}]
  set per [expr {int(ceil([llength $movable] / double($splitters)))}]
  for {set index 0} {$index < [llength $movable]} {incr index} {
    set group [expr {$index / $per}]
    set split_net [[ord::get_db_block] findNet clock_split_${group}_net]
    if {$split_net eq "NULL"} {
      set split [clock_new_buffer $master clock_split_$group $jx $jy]
      [$split findITerm A] connect $junction_net
      set split_net [tree_new_net clock_split_${group}_net]
      [$split findITerm Y] connect $split_net
    }
    set name [lindex $movable $index 1]
    lassign [dict get $taps $name] cell path count offset sample source team
    set count [expr {max(0, $count - $give_up)}]
    tree_set_chain $name $split_net $cell $path $count $master
    dict set taps $name [list $cell $path $count $offset $sample $split_net $team]
  }
  puts "tree: [llength $movable] chains behind $splitters splitters, the rest on the junction"
  return $taps
}

# TRIM
# One chain buffer moves the arrival by about 16 ps, so the balance leaves
# each tap up to 8 ps off its target. The trim takes a tap that is late by
# more than the tolerance back one chain buffer, and then weakens the chain's
# last buffers one size at a time, from masters listed strongest first,
# until the tap meets its target within the tolerance. A step that overshoots
# is undone. A chain keeps its last buffer, because with none left to weaken
# the tap would stay early, which the landing after routing cannot mend,
# while it can take a late tap earlier: the slice H, 2.6 ps late with one
# buffer, lost it, stayed 12.4 ps early and landed the slice clock ports at
# 294.0 to 296.5 ps against 295 to 305 (run closure-39).
proc tree_trim {taps team target masters tolerance rounds corner} {
  set state {}
  dict for {name tap} $taps {
    if {[lindex $tap 6] ne $team} continue
    dict set state $name {open {} 0.0}
  }
  set block [ord::get_db_block]
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name tap} $taps {
      if {![dict exists $state $name]} continue
      lassign [dict get $state $name] status undo before
      if {$status ne "open"} continue
      lassign $tap cell path count offset sample source member
      set error [expr {$target + $offset - [tree_mean $sample $corner]}]
      if {$error < -$tolerance} {
        if {$undo ne ""} {
          # Overshot: keep whichever of the last two is nearer.
          if {-$error > $before} {
            lassign $undo inst old
            $inst swapMaster $old
            incr changed
          }
          dict set state $name {done {} 0.0}
        } elseif {$round == 0 && $count > 1} {
          incr count -1
          tree_set_chain $name $source $cell $path $count [[ord::get_db] findMaster [lindex $masters 0]]
          dict set taps $name [lreplace $tap 2 2 $count]
          incr changed
        } else {
          dict set state $name {done {} 0.0}
        }
        continue
      }
      if {$error <= $tolerance || $round == $rounds} {
        dict set state $name {done {} 0.0}
        continue
      }
      set step {}
      for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set inst [$block findInst ${name}_chain_$index]
        set level [lsearch -exact $masters [[$inst getMaster] getName]]
        if {$level >= 0 && $level < [llength $masters] - 1} {
          set step [list $inst [$inst getMaster] [[ord::get_db] findMaster [lindex $masters [expr {$level + 1}]]]]
          break
        }
      }
      if {$step eq ""} {
        dict set state $name {done {} 0.0}
        continue
      }
      lassign $step inst old new
      $inst swapMaster $new
      dict set state $name [list open [list $inst $old] $error]
      incr changed
    }
    if {$changed == 0} break
  }
  estimate_parasitics -placement
  set worst 0.0
  dict for {name tap} $taps {
    if {![dict exists $state $name]} continue
    lassign $tap cell path count offset sample
    set error [expr {[tree_mean $sample $corner] - $target - $offset}]
    set worst [expr {max($worst, abs($error))}]
    set weak 0
    for {set index 0} {$index < $count} {incr index} {
      if {[[[$block findInst ${name}_chain_$index] getMaster] getName] ne [lindex $masters 0]} {
        incr weak
      }
    }
    puts [format "tree: trim %s %d chain buffers, %d weakened, %+.1f ps from target" $name $count $weak $error]
  }
  puts [format "tree: team '%s' trimmed in %d rounds, worst tap %.1f ps from %.1f ps" $team $round $worst $target]
  return $taps
}

# TRUNK
# Buffers between the clock port and the junction buffer, spread evenly along
# the way, while one more keeps the sampled registers at or under the target.
proc tree_add_trunk {junction target sample master step corner} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  lassign [[$block findBTerm clk] getFirstPinLocation] ok port_x port_y
  lassign [[$junction findITerm A] getAvgXY] ok end_x end_y
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set mean [tree_mean $sample $corner]
    # A buffer goes in while the sampled registers are more than 0.8 of a
    # step under the target on the estimate. Rounded to the nearest step,
    # 503.0 and 505.3 ps took a fourth buffer (runs closure-13, release-10)
    # that left the tree 12.5 ps later, the slices' ports 10.2 ps late once
    # the landing had no swaps left, and the ports 311.5 to 315.3 ps in the
    # clock report. With no buffer under the target at all, 499.4 ps took
    # none, and the tree came out early, which the landing cannot mend
    # (release-11: junction at 101.1 ps, 800 ps setup -39.7 ps on the
    # flow's parasitics); 0.8 of a step took two there (closure-25).
    set more [expr {int(floor(($target - $mean) / $step + 0.2))}]
    puts [format "tree: trunk of %d buffers, registers %.1f ps" $count $mean]
    if {$more <= 0} break
    # The tool may append a number to the names it is given, so each new
    # buffer is found as the driver of the junction's input and renamed.
    for {set index 0} {$index < $more} {incr index} {
      insert_buffer -buffer_cell [$master getName] -load_pins [list [$junction getName]/A] \
        -buffer_name clock_trunk_$count -net_name clock_trunk_${count}_net
      set driver ""
      foreach iterm [[[$junction findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne [$master getName]} {
        error "tree: no trunk buffer drives the junction after insertion $count"
      }
      $driver rename clock_trunk_$count
      incr count
    }
    # The first one inserted sits next to the port.
    for {set index 0} {$index < $count} {incr index} {
      set cell [$block findInst clock_trunk_$index]
      set share [expr {double($index + 1) / ($count + 1)}]
      $cell setLocation [expr {int($port_x + ($end_x - $port_x) * $share)}] [expr {int($port_y + ($end_y - $port_y) * $share)}]
      $cell setPlacementStatus PLACED
    }
  }
  return $count
}

# COMMON PADDING
# The balance pads every chain from the junction to the slowest tap, so the
# padding that all of them share can stand once, in the trunk, ahead of the
# junction. Takes the first count buffers off each chain of the team, which
# are padding, since the slice H and every chain keep at least one repeater
# distance a buffer, and spreads the rest evenly along the path again,
# keeping their masters. The trunk then brings the registers back to its
# target. Returns the taps with their new counts.
proc tree_take_common {taps team distance keep} {
  set block [ord::get_db_block]
  set common 1000000
  dict for {name tap} $taps {
    lassign $tap cell path count offset sample source member
    if {$member ne $team} continue
    set repeaters [expr {int([tree_path_length $path] / [tree_um $distance])}]
    set common [expr {min($common, $count - $repeaters)}]
  }
  set common [expr {max(0, $common - $keep)}]
  if {$common == 0} {
    puts "tree: no padding common to every chain"
    return $taps
  }
  dict for {name tap} $taps {
    lassign $tap cell path count offset sample source member
    if {$member ne $team} continue
    for {set index 0} {$index < $common} {incr index} {
      set old [$block findInst ${name}_chain_$index]
      set out [[$old findITerm Y] getNet]
      set in [[$old findITerm A] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $old} {
          $iterm disconnect
          $iterm connect $in
        }
      }
      odb::dbInst_destroy $old
      odb::dbNet_destroy $out
    }
    set left [expr {$count - $common}]
    for {set index 0} {$index < $left} {incr index} {
      set inst [$block findInst ${name}_chain_[expr {$index + $common}]]
      $inst rename ${name}_chain_$index
      lassign [tree_along $path [expr {double($index) / $left}]] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    dict set taps $name [lreplace $tap 2 2 $left]
  }
  puts "tree: $common padding buffers of every chain move to the trunk"
  return $taps
}
