# -----------------------------------------------------------------------------
# diagnose.tcl
# Routing congestion, violations and wire length by region
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

proc fail {message} {
  puts "ERROR diagnose: $message"
  exit 1
}

set stage   $::env(DIAGNOSE_STAGE)
set odb     $::env(DIAGNOSE_ODB)
set markers $::env(DIAGNOSE_MARKERS)
set check   $::env(DIAGNOSE_CHECK)
set out     $::env(DIAGNOSE_OUT)
set top_rtl $::env(DIAGNOSE_RTL)
set depth   $::env(PIN_EDGE_DEPTH)
if {$stage ni {global_route route}} {
  fail "stage $stage is neither global_route nor route"
}
foreach file [list $odb $markers $check $top_rtl] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set tech [$block getTech]
set lowest  [[$tech findLayer $::env(MIN_ROUTE_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTE_LAYER)] getRoutingLevel]
set routing_layers [lmap layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  expr {$level >= $lowest && $level <= $highest ? [$layer getName] : [continue]}
}]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] < 2} {
  fail "$odb holds [llength $macros] macros, two rows need at least two"
}

# A macro is named by its instance path without the components that every
# macro shares at the end (u_delay.u_dly_h0.u_sram gives u_dly_h0).
set paths [lmap inst $macros {split [$inst getName] .}]
set common 0
while {[llength [lsort -unique [lmap path $paths {lindex $path end-$common}]]] == 1} {
  incr common
}
set short [dict create]
foreach inst $macros path $paths {
  dict set short $inst [lindex $path end-$common]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set centres [lmap inst $macros {centre_y $inst}]
set middle  [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
set north {}
set south {}
foreach inst $macros {
  if {[centre_y $inst] > $middle} {
    lappend north $inst
  } elseif {[centre_y $inst] < $middle} {
    lappend south $inst
  }
}
if {$north eq {} || $south eq {}} {
  fail "the macros do not form a north and a south row"
}
set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
set north [lsort -command $by_x $north]
set south [lsort -command $by_x $south]

set north_top    [tcl::mathfunc::max {*}[lmap inst $north {[$inst getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set south_top    [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set south_bottom [tcl::mathfunc::min {*}[lmap inst $south {[$inst getBBox] yMin}]]
if {$south_top >= $north_bottom} {
  fail "the macro rows overlap, no centre channel between them"
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The main regions cover the die once. A point in a row band but beside a
# shorter macro goes to the region above or below that macro. The pin-edge
# strips overlap the main regions and are counted apart.
set regions {}
proc region {name x1 y1 x2 y2} {
  lappend ::regions [list $name $x1 $y1 $x2 $y2]
}

set third [expr {([$core xMax] - [$core xMin]) / 3}]
set west_third [expr {[$core xMin] + $third}]
set east_third [expr {[$core xMax] - $third}]

proc row_regions {row side bottom top} {
  set x [$::die xMin]
  set previous {}
  foreach inst $row {
    set box [$inst getBBox]
    set name [dict get $::short $inst]
    if {[$box xMin] > $x} {
      set gap [expr {$previous eq {} ? "$side west end" : "$side gap $previous-$name"}]
      region $gap $x $bottom [$box xMin] $top
    }
    region "over $name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set x [$box xMax]
    set previous $name
  }
  if {[$::die xMax] > $x} {
    region "$side east end" $x $bottom [$::die xMax] $top
  }
}

region "input strip" [$die xMin] $north_top [$die xMax] [$die yMax]
row_regions $north north $north_bottom $north_top
region "centre west"   [$die xMin] $south_top $west_third $north_bottom
region "centre middle" $west_third $south_top $east_third $north_bottom
region "centre east"   $east_third $south_top [$die xMax] $north_bottom
row_regions $south south $south_bottom $south_top
region "south margin" [$die xMin] [$die yMin] [$die xMax] $south_bottom
set main_regions [lmap region $regions {lindex $region 0}]

proc locate {x y} {
  foreach region $::regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  foreach {row above below} [list $::north "input strip" centre $::south centre "south margin"] {
    foreach inst $row {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set name [expr {$y >= [$box yMax] ? $above : $below}]
        if {$name eq "centre"} {
          set name [expr {$x < $::west_third ? "centre west" : $x < $::east_third ? "centre middle" : "centre east"}]
        }
        return $name
      }
    }
  }
  return "outside the die"
}

# Pin-edge strips: every macro edge that holds at least a quarter of the
# macro's connected signal pins gets a strip PIN_EDGE_DEPTH um deep outside
# it. Unused outputs keep a net of their own, which does not count.
set strips {}
set strip_depth [expr {round($depth * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set edges [dict create north 0 south 0 west 0 east 0]
  set connected 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr edges $nearest
    incr connected
  }
  dict for {edge count} $edges {
    if {$connected == 0 || 4 * $count < $connected} continue
    switch $edge {
      north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip_depth}]]}
      south {set strip [list [$box xMin] [expr {[$box yMin] - $strip_depth}] [$box xMax] [$box yMin]]}
      west  {set strip [list [expr {[$box xMin] - $strip_depth}] [$box yMin] [$box xMin] [$box yMax]]}
      east  {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_depth}] [$box yMax]]}
    }
    lappend strips [concat [list "[dict get $short $inst] $edge pins"] $strip]
  }
}
set strip_names [lmap strip $strips {lindex $strip 0}]

proc strips_at {x y} {
  set names {}
  foreach strip $::strips {
    lassign $strip name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lappend names $name
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

# Counts are kept in a dict keyed by {row column}. Rows named "-" print as
# rules, and every column is as wide as its header.
proc count {table_name row column {amount 1}} {
  upvar #0 $table_name table
  if {![info exists table]} {
    set table {}
  }
  dict set table [list $row $column] [expr {[dict exists $table [list $row $column]] \
    ? [dict get $table [list $row $column]] + $amount : $amount}]
}

proc print_table {title corner rows columns table_name {format %d}} {
  upvar #0 $table_name table
  if {![info exists table]} {
    set table {}
  }
  set width [tcl::mathfunc::max [string length $corner] {*}[lmap row $rows {string length $row}]]
  set widths [lmap column $columns {expr {max(7, [string length $column])}}]
  set header [format "%-${width}s" $corner]
  foreach column $columns size $widths {
    append header [format "  %${size}s" $column]
  }
  set lines [list $title "" $header [string repeat - [string length $header]]]
  foreach row $rows {
    if {$row eq "-"} {
      lappend lines [string repeat - [string length $header]]
      continue
    }
    set line [format "%-${width}s" $row]
    foreach column $columns size $widths {
      set key [list $row $column]
      set value [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
      append line [format "  %${size}s" [format $format $value]]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

proc places {x y} {
  concat [list [locate $x $y] "whole die"] [strips_at $x $y]
}

# Markers that fall outside every region get a row of their own.
proc region_rows {table_name} {
  upvar #0 $table_name table
  set rows $::main_regions
  if {[info exists table] && [llength [dict filter $table key [list "outside the die" *]]]} {
    lappend rows "outside the die"
  }
  concat $rows [list - "whole die" -] $::strip_names
}

set tables  {}
set drawing {}
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  lappend drawing [format "region %.3f %.3f %.3f %.3f %s" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $name]
}
foreach strip $strips {
  lassign $strip name x1 y1 x2 y2
  lappend drawing [format "strip %.3f %.3f %.3f %.3f %s" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $name]
}

set directions [dict create]
foreach name $routing_layers {
  dict lappend directions [[$tech findLayer $name] getDirection] $name
}
set check_text [read [set handle [open $check]]]
close $handle

# -----------------------------------------------------------------------------
# Marker reports
# -----------------------------------------------------------------------------

# Each marker is a violation type line, a source line, any comment lines and
# a box line. Anything else, or a file that ends inside a marker, fails.
proc read_markers {file} {
  set handle [open $file]
  set result {}
  set number 0
  set expect type
  set value {(-?[0-9]+(?:\.[0-9]+)?)}
  set box_re "^\\s*bbox = \\(\\s*$value,\\s*$value\\s*\\)\\s*-\\s*\\(\\s*$value,\\s*$value\\s*\\)\\s*on Layer (\\S+)\\s*$"
  while {[gets $handle line] >= 0} {
    incr number
    switch $expect {
      type {
        if {[string trim $line] eq ""} continue
        if {![regexp {^violation type: (.+)$} $line -> type]} {
          fail "$file line $number: no violation type in \"$line\""
        }
        set comment ""
        set expect sources
      }
      sources {
        if {![regexp {^\s*srcs:} $line]} {
          fail "$file line $number: no source list in \"$line\""
        }
        set expect box
      }
      box {
        if {[regexp {^\s*(?:comment|congestion information): (.*)$} $line -> text]} {
          append comment $text
        } elseif {[regexp $box_re $line -> x1 y1 x2 y2 layer]} {
          lappend result [list [string trim $type] $layer $x1 $y1 $x2 $y2 $comment $number]
          set expect type
        } else {
          fail "$file line $number: no box in \"$line\""
        }
      }
    }
  }
  close $handle
  if {$expect ne "type"} {
    fail "$file ends inside a marker at line $number"
  }
  return $result
}

set marker_list [read_markers $markers]

# The database keeps at most a set number of markers in each category, and
# its report holds no more, so a category at its limit is cut short.
proc marker_limit {top name} {
  foreach category [[$::block getChip] getMarkerCategories] {
    if {[$category getName] ne $top} continue
    foreach sub [$category getMarkerCategories] {
      if {[$sub getName] eq $name} {
        return [$sub getMaxMarkers]
      }
    }
  }
  return 0
}

if {$stage eq "global_route"} {
  # ---------------------------------------------------------------------------
  # Global-route congestion
  # ---------------------------------------------------------------------------

  # The router's table gives each layer's overflow, which both the database's
  # gcell usage and the report's markers (one per overflowing gcell and
  # direction, without a layer) must add up to.
  set expected [dict create]
  foreach name $routing_layers {
    if {![regexp -line "^$name\\s+\\d+\\s+\\d+\\s+\[0-9.\]+%\\s+\\d+\\s*/\\s*\\d+\\s*/\\s*(\\d+)\\s*$" $check_text -> total]} {
      fail "$check: no overflow line for $name"
    }
    dict set expected $name $total
  }

  set direction_sum [dict create HORIZONTAL 0 VERTICAL 0]
  foreach marker $marker_list {
    lassign $marker type layer x1 y1 x2 y2 comment line
    if {![regexp {^(Horizontal|Vertical) congestion$} $type -> direction]} {
      fail "$markers line $line: unknown congestion type \"$type\""
    }
    if {![regexp {(?:^|\s)overflow:\s*([0-9]+)} $comment -> overflow]} {
      fail "$markers line $line: no overflow in \"$comment\""
    }
    set direction [string toupper $direction]
    dict incr direction_sum $direction $overflow
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    foreach place [places $x $y] {
      count marker_table $place [string tolower $direction]
      count marker_table $place total
    }
    lappend drawing [format "marker %s %s %s %s %s %s" $x1 $y1 $x2 $y2 $direction $overflow]
  }
  set note ""
  dict for {direction layers} $directions {
    set total 0
    foreach name $layers {
      incr total [dict get $expected $name]
    }
    set type "[string totitle $direction] congestion"
    set found [llength [lsearch -all -index 0 -exact $marker_list $type]]
    if {$found > 0 && $found == [marker_limit "Global route" $type]} {
      append note "The report stops at the marker limit of $found for [string tolower $type], so its region counts are partial.\n"
      continue
    }
    # The markers sum each gcell's layers of one direction before taking the
    # overflow, and the router's table takes it layer by layer, so the two
    # totals can differ by a few tracks. Both are reported.
    append note "Markers add up to [dict get $direction_sum $direction] tracks of [string tolower $direction] overflow, the router's table to $total on [join $layers " and "].\n"
    if {$total > 0 && [dict get $direction_sum $direction] == 0} {
      fail "$markers: no [string tolower $direction] overflow among the markers, the router reports $total on [join $layers " and "] ($check)"
    }
  }

  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "$odb holds no gcell grid"
  }
  set grid_x [concat [$grid getGridX] [$die xMax]]
  set grid_y [concat [$grid getGridY] [$die yMax]]
  foreach name $routing_layers {
    set layer [$tech findLayer $name]
    set sum 0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set overflow [expr {round([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        if {$overflow <= 0} continue
        incr sum $overflow
        set x1 [lindex $grid_x $i]
        set x2 [lindex $grid_x [expr {$i + 1}]]
        set y1 [lindex $grid_y $j]
        set y2 [lindex $grid_y [expr {$j + 1}]]
        foreach place [places [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] {
          count gcell_table $place $name
          count gcell_table $place total
          count overflow_table $place $name $overflow
          count overflow_table $place total $overflow
        }
        lappend drawing [format "gcell %.3f %.3f %.3f %.3f %s %d" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $name $overflow]
      }
    }
    if {$sum != [dict get $expected $name]} {
      fail "$odb: gcell overflow on $name adds up to $sum, the router reports [dict get $expected $name] ($check)"
    }
  }

  lappend tables [print_table "Overflowing gcells by region and layer (database gcell usage)" \
    region [region_rows gcell_table] [concat $routing_layers total] gcell_table]
  lappend tables [print_table "Overflow by region and layer, in tracks over capacity" \
    region [region_rows overflow_table] [concat $routing_layers total] overflow_table]
  lappend tables [string trimright "[print_table "Congestion report markers by region and direction" \
    region [region_rows marker_table] {horizontal vertical total} marker_table]\n$note"]
} else {
  # ---------------------------------------------------------------------------
  # Detailed-route violations
  # ---------------------------------------------------------------------------

  # The router's own count by type and layer is the last table in its log,
  # and it must add up to the count in the route summary.
  if {![regexp -line {^route violations (\d+)$} $check_text -> expected]} {
    fail "$check: no line \"route violations N\""
  }
  set router [dict create]
  set router_layers [dict create]
  if {$expected > 0} {
    set log $::env(DIAGNOSE_LOG)
    if {![file isfile $log]} {
      fail "$log not found"
    }
    set handle [open $log]
    set log_lines [split [read $handle] "\n"]
    close $handle
    set first [lindex [lsearch -all -regexp $log_lines {^Viol/Layer\s}] end]
    if {$first eq ""} {
      fail "$log: no violation table (Viol/Layer)"
    }
    set columns [lrange [regexp -all -inline {\S+} [lindex $log_lines $first]] 1 end]
    set row_re "^(\\S.*?)((?:\\s+\\d+){[llength $columns]})\\s*$"
    foreach line [lrange $log_lines [expr {$first + 1}] end] {
      if {![regexp $row_re $line -> type numbers]} break
      foreach layer $columns number $numbers {
        dict incr router [string trim $type] $number
        dict incr router_layers $layer $number
      }
    }
  }
  set router_total [tcl::mathop::+ 0 {*}[dict values $router]]
  if {$router_total != $expected} {
    fail "the violation table in $::env(DIAGNOSE_LOG) adds up to $router_total, $check gives $expected"
  }

  set layer_names [lmap layer [$tech getLayers] {$layer getName}]
  set type_totals [dict create]
  set layer_totals [dict create]
  foreach marker $marker_list {
    lassign $marker type layer x1 y1 x2 y2 comment line
    if {$layer ni $layer_names} {
      fail "$markers line $line: layer $layer is not in the technology"
    }
    dict incr type_totals $type
    dict incr layer_totals $layer
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    foreach place [places $x $y] {
      count violation_table $place $type
      count violation_table $place total
      count violation_layer_table $place $layer
      count violation_layer_table $place total
    }
    lappend drawing [format "violation %s %s %s %s %s %s" $x1 $y1 $x2 $y2 $layer [string map {" " _} $type]]
  }

  # Every type must be in the report in full, or be cut at the limit. The
  # router's table counts a short between cuts as a short on the cut layer,
  # which the report names Cut Short.
  set groups [dict create]
  dict for {type found} $type_totals {
    set counted_as $type
    if {![dict exists $router $type] && [regsub {^Cut } $type "" plain] && [dict exists $router $plain]} {
      set counted_as $plain
    }
    dict lappend groups $counted_as $type
  }
  set capped {}
  foreach type [lsort -unique [concat [dict keys $groups] [dict keys $router]]] {
    set counted [expr {[dict exists $router $type] ? [dict get $router $type] : 0}]
    set found 0
    set at_limit 0
    foreach category [expr {[dict exists $groups $type] ? [dict get $groups $type] : {}}] {
      incr found [dict get $type_totals $category]
      if {[dict get $type_totals $category] == [marker_limit DRC $category]} {
        set at_limit 1
      }
    }
    if {$found == $counted} continue
    if {$at_limit && $found < $counted} {
      lappend capped "$type ($found of $counted)"
      continue
    }
    fail "$markers holds $found $type violations, the router counted $counted"
  }

  set type_columns  [dict keys [lsort -stride 2 -index 1 -integer -decreasing $router]]
  set layer_columns [lmap name $layer_names {expr {[dict exists $router_layers $name] ? $name : [continue]}}]
  dict for {type number} $router {
    count violation_table "router's count" $type $number
    count violation_table "router's count" total $number
  }
  dict for {layer number} $router_layers {
    count violation_layer_table "router's count" $layer $number
    count violation_layer_table "router's count" total $number
  }
  set note ""
  if {$capped ne {}} {
    set note "The report stops at the marker limit for [join $capped " and "], so the region counts of those types are partial."
    lappend drawing "note report holds [llength $marker_list] of $expected violations"
  }
  foreach {title table_name columns} [list "Router violations by region and type" violation_table $type_columns \
                                           "Router violations by region and layer" violation_layer_table $layer_columns] {
    set rows [region_rows $table_name]
    set rows [linsert $rows [expr {[lsearch $rows "whole die"] + 1}] "router's count"]
    lappend tables [string trimright "[print_table $title region $rows [concat $columns total] $table_name]\n$note"]
  }
}

# -----------------------------------------------------------------------------
# Net classes
# -----------------------------------------------------------------------------

set handle [open $top_rtl]
set rtl [read $handle]
close $handle

set sample_names [lmap {match name} [regexp -all -inline {\n\s*logic\s*\[39:0\]\s*(\w+)\s*;} $rtl] {set name}]
set reset_ports {}
set reset_names {}
set reset_units {}
foreach {match unit ports} [regexp -all -inline {rfi_reset_sync\w*\s+(u_\w+)\s*\(([^;]*)\);} $rtl] {
  lappend reset_units $unit
  if {![regexp {\.rst_in_n\s*\(\s*(\w+)\s*\)} $ports -> input] || ![regexp {\.rst_out_n\s*\(\s*(\w+)\s*\)} $ports -> output]} {
    fail "$top_rtl: $unit has no rst_in_n or rst_out_n connection"
  }
  lappend reset_ports $input
  lappend reset_names $output
  if {[regexp {\.rst_sync_out_n\s*\(\s*(\w+)\s*\)} $ports -> output]} {
    lappend reset_names $output
  }
}
set config_names {}
if {[regexp {rfi_ring\s+u_ring\s*\(([^;]*)\);} $rtl -> ports]} {
  set config_names [lmap {match name} [regexp -all -inline {\.cfg_\w+\s*\(\s*(\w+)\s*\)} $ports] {set name}]
}
foreach {what names} [list "40-bit wires" $sample_names "reset synchronizers" $reset_units \
                           "configuration outputs of u_ring" $config_names] {
  if {$names eq {}} {
    fail "$top_rtl: no $what found"
  }
}

# Buffers pass a net on unchanged, A to X. Inverters and clock gates carry
# a clock on too.
set buffer_re  {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf4s)[0-9a-z]*_[0-9]+$}
set clock_re   {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|sdlclkp|dlclkp)_[0-9]+$}
set clock_pins {CLK CLK_N clk0 clk1}

proc plain {name} {
  regsub {\[[0-9]+\]$} [string map {\\ ""} $name] ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pass_on {iterm pattern} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp $pattern $master]} {
    return ""
  }
  set input [[$iterm getMTerm] getName]
  if {$input ni {A CLK}} {
    return ""
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return [$other getNet]
    }
  }
  return ""
}

proc pass_back {net pattern} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp $pattern [[$inst getMaster] getName]]} {
    return ""
  }
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return ""
}

# Seeds and every net reached from them through the pattern's cells, both
# towards the loads and back towards the driver.
proc grow {seeds pattern} {
  set found [dict create]
  set queue $seeds
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [pass_on $iterm $pattern]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
    set previous [pass_back $net $pattern]
    if {$previous ne ""} {
      lappend queue $previous
    }
  }
  return [dict keys $found]
}

set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]

# A tie cell on an unused SRAM clock pin does not make a clock.
set seeds [dict create clock {} scan {} reset {} sample {} config {}]
foreach net $signal_nets {
  set name [plain [$net getName]]
  set source [driver $net]
  set tied [expr {$source ne "" && [string match *__conb_* [[[$source getInst] getMaster] getName]]}]
  if {!$tied && [$net getSigType] eq "CLOCK"} {
    dict lappend seeds clock $net
  } elseif {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_pins} {
        dict lappend seeds clock $net
        break
      }
    }
  }
  if {$name in $reset_names} {
    dict lappend seeds reset $net
  }
  if {$name in $sample_names} {
    dict lappend seeds sample $net
  }
  if {$name in $config_names} {
    dict lappend seeds config $net
  }
  if {$source ne "" && [lindex [split [[$source getInst] getName] .] 0] in $reset_units} {
    dict lappend seeds reset $net
  }
}
foreach {class ports} [list scan {scan_en} reset $reset_ports] {
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$odb has no port $port"
    }
    dict lappend seeds $class [$bterm getNet]
  }
}
foreach {class names} [list reset $reset_names sample $sample_names config $config_names] {
  if {[dict get $seeds $class] eq {}} {
    fail "$odb has no net named [lindex $names 0] or like it"
  }
}

set class_of [dict create]
foreach {class pattern} [list clock "$buffer_re|$clock_re" scan $buffer_re reset $buffer_re \
                              sample $buffer_re config $buffer_re] {
  foreach net [grow [dict get $seeds $class] $pattern] {
    if {![dict exists $class_of $net]} {
      dict set class_of $net $class
    }
  }
}

# The rest goes to the unit of the cell that drives it, found back through
# any buffers that the repair added at the top level.
proc unit_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [expr {[llength [$net getBTerms]] ? "ports" : "undriven"}]
    }
    set path [split [[$iterm getInst] getName] .]
    if {[llength $path] > 1} {
      return [lindex $path 0]
    }
    set previous [pass_back $net $::buffer_re]
    if {$previous eq ""} {
      return "top level"
    }
    set net $previous
  }
  return "top level"
}

foreach net $signal_nets {
  if {[dict exists $class_of $net]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set class_of $net sram
      break
    }
  }
  if {![dict exists $class_of $net]} {
    dict set class_of $net "unit [unit_of $net]"
  }
}
set class_by_name [dict create]
dict for {net class} $class_of {
  dict set class_by_name [$net getName] $class
}

# -----------------------------------------------------------------------------
# Wire length by class
# -----------------------------------------------------------------------------

# The global route is read back from the database's guides, from which grt
# takes its wire length per net and layer. After detailed routing the
# lengths are those of the routed wires.
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
set lengths_file $out.lengths.csv
file delete $lengths_file
if {$stage eq "global_route"} {
  $block writeGuides $out.guides
  read_guides $out.guides
  report_wire_length -net * -global_route -verbose -file $lengths_file
  set tool grt
} else {
  report_wire_length -net * -detailed_route -verbose -file $lengths_file
  set tool drt
}
if {![file isfile $lengths_file]} {
  fail "report_wire_length wrote no $lengths_file"
}

set handle [open $lengths_file]
set header [gets $handle]
if {![regexp {^tool net total_wl #pins #vias((?: \w+_wl)+)\s*$} $header -> layer_columns]} {
  fail "$lengths_file: unknown header \"$header\""
}
set layer_columns [lmap column $layer_columns {string range $column 0 end-3}]
set value {(-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)}
set row_re "^$tool: (\\S+) $value (\\d+) (\\d+)((?: $value){[llength $layer_columns]})\\s*$"
set number 1
set lengths [dict create]
set class_nets [dict create]
set unmatched 0
while {[gets $handle line] >= 0} {
  incr number
  if {![regexp $row_re $line -> name total pins vias per_layer]} {
    fail "$lengths_file line $number: cannot read \"$line\""
  }
  if {![dict exists $class_by_name $name]} {
    fail "$lengths_file line $number: net $name is not a signal net of $odb"
  }
  set class [dict get $class_by_name $name]
  dict incr class_nets $class
  count lengths $class total $total
  foreach layer $layer_columns length $per_layer {
    count lengths $class $layer $length
  }
}
close $handle
if {$number < 2} {
  fail "$lengths_file holds no nets"
}

set class_order {clock scan reset sample config sram}
set unit_classes [lsort [lmap class [dict keys $class_nets] {expr {[string match "unit *" $class] ? $class : [continue]}}]]
set class_rows {}
set labels [dict create clock "clock nets" scan "scan enable tree" reset "reset trees" \
  sample "sample buses" config "configuration fan-out" sram "SRAM pin nets"]
set length_table [dict create]
foreach class [concat $class_order $unit_classes] {
  set label [expr {[dict exists $labels $class] ? [dict get $labels $class] : [string range $class 5 end]}]
  lappend class_rows $label
  dict set length_table [list $label nets] [expr {[dict exists $class_nets $class] ? [dict get $class_nets $class] : 0}]
}
set used_layers [lmap layer $layer_columns {
  set used 0
  foreach class [dict keys $class_nets] {
    if {[dict exists $lengths [list $class $layer]] && [dict get $lengths [list $class $layer]] > 0} {
      set used 1
    }
  }
  expr {$used ? $layer : [continue]}
}]
set sums [dict create]
foreach class [concat $class_order $unit_classes] label $class_rows {
  foreach column [concat $used_layers total] {
    set length [expr {[dict exists $lengths [list $class $column]] ? [dict get $lengths [list $class $column]] : 0}]
    dict set length_table [list $label $column] [expr {$length / 1000.0}]
    dict set sums $column [expr {[dict exists $sums $column] ? [dict get $sums $column] + $length : $length}]
  }
  dict set sums nets [expr {([dict exists $sums nets] ? [dict get $sums nets] : 0) + [dict get $length_table [list $label nets]]}]
}
foreach column [concat $used_layers total] {
  dict set length_table [list all $column] [expr {[dict get $sums $column] / 1000.0}]
}
dict set length_table [list all nets] [dict get $sums nets]

lappend tables [print_table \
  "Wire length by net class and layer, in mm ([expr {$stage eq "global_route" ? "global route, read from the guides" : "detailed route"}])" \
  class [concat $class_rows - all] [concat $used_layers total] length_table %.1f]
lappend tables [print_table "Nets by class" class [concat $class_rows - all] nets length_table %d]
lappend tables [join [list "Net class seeds, from [file tail $top_rtl] and the ports" "" \
  "scan enable tree       scan_en" \
  "reset trees            [join [lsort -unique [concat $reset_ports $reset_names]] " "], nets driven in [join $reset_units " "]" \
  "sample buses           [join $sample_names " "]" \
  "configuration fan-out  [llength $config_names] outputs of u_ring, [lindex $config_names 0] to [lindex $config_names end]"] "\n"]

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set title "Routing diagnosis of [file tail [file dirname $odb]], $stage ([file tail $odb])"
set text [join [concat [list "$title\n[string repeat = [string length $title]]"] $tables] "\n\n"]
set handle [open $out.txt w]
puts $handle $text
close $handle
puts $text

set handle [open $out.drawing w]
puts $handle [join $drawing "\n"]
close $handle

# The picture needs the cells and macros only, so the routed wires are
# dropped from the session before the DEF is written.
foreach net $signal_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $out.def
