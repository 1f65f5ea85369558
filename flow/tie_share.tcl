# The floorplan gives each tied pin its own tie cell, so global placement
# never sees a tie net with more than one load. Here the pins of one value
# are grouped greedily by location, at most 7 to a group and within 20 um
# (Manhattan) of the group's first pin, and each group keeps the tie cell
# nearest its centre. Seven leaves room for one antenna diode under the
# fanout limit of 8. The detail place step legalizes the kept cells.
#
# A tie net that reaches a port is left alone: each scan_out is tied low
# until the chains are stitched, and the stitching removes the tie cell on
# it. So is one that reaches a partition's pin, since the top puts a diode
# beside every partition input, and one that already serves several pins.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 20]
set group_limit 7

foreach {master_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set pins {}
  set skipped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lappend ties $inst
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set shared [expr {[llength [$net getBTerms]] == 0 && ![string match scan_out* [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] getName] eq "hough_part"} {
        set shared 0
      }
    }
    if {!$shared || [llength $loads] != 1} {
      incr skipped
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    lappend pins [list [lindex $loads 0] $x $y $inst]
  }
  set before [llength $ties]

  # pins in bins of 20 um, visited west to east
  set pins [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
  set bins [dict create]
  set index 0
  foreach pin $pins {
    lassign $pin iterm x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $index
    incr index
  }

  # greedy groups
  set grouped [lrepeat [llength $pins] 0]
  set groups {}
  set index 0
  foreach pin $pins {
    if {[lindex $grouped $index]} {
      incr index
      continue
    }
    lassign $pin iterm x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set candidates {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {$other == $index || [lindex $grouped $other]} continue
          lassign [lindex $pins $other] other_iterm other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $reach} {
            lappend candidates [list $other $distance]
          }
        }
      }
    }
    set members [list $index]
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$group_limit - 2}]] {
      lappend members [lindex $candidate 0]
    }
    foreach member $members {
      lset grouped $member 1
    }
    lappend groups $members
    incr index
  }

  # one tie cell a group
  set largest_fanout 0
  set farthest 0
  foreach members $groups {
    set centre_x 0
    set centre_y 0
    foreach member $members {
      lassign [lindex $pins $member] iterm x y
      incr centre_x $x
      incr centre_y $y
    }
    set centre_x [expr {$centre_x / [llength $members]}]
    set centre_y [expr {$centre_y / [llength $members]}]
    set kept ""
    set nearest ""
    foreach member $members {
      set tie [lindex $pins $member 3]
      lassign [[$tie findITerm $output] getAvgXY] found x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set kept $tie
        set nearest $distance
      }
    }
    set kept_net [[$kept findITerm $output] getNet]
    lassign [[$kept findITerm $output] getAvgXY] found tie_x tie_y
    foreach member $members {
      lassign [lindex $pins $member] iterm x y
      if {[$iterm getNet] ne $kept_net} {
        $iterm disconnect
        $iterm connect $kept_net
      }
      set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
    set largest_fanout [expr {max($largest_fanout, [llength $members])}]
  }

  # freed tie cells
  set removed 0
  foreach inst $ties {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 122 [format "%s: %d tie cells before, %d after, %d left alone" \
    $master_name $before [expr {$before - $removed}] $skipped]
  utl::info FLW 123 [format "%s: %d pins in %d groups, largest fanout %d, farthest pin %.1f um from its tie cell" \
    $master_name [llength $pins] [llength $groups] $largest_fanout [ord::dbu_to_microns $farthest]]
}

# cells added by placement join the supplies
global_connect
