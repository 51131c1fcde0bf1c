# Floorplan plan of levin_l1d: rows of at most two macros between horizontal
# channels, crossed at the same x in every row by a narrow channel at each end
# and by a column free of macros from north to south in the middle.

# Channel widths and gaps (um)
# Every row starts at the west channel with its first macro and puts its second
# after the macro-free column, which starts where a 784 um macro ends; the east
# channel is what remains. The column holds the control registers, TAP and
# BIST sequencer above the south ports, and carries most of the signals
# between the spine and the data channels. With the column at the east edge
# and a 150 um central channel, the nets from the west halves of the rows had
# only the west and central channels, 192 um, and the global route after the
# tree overflowed by 2,322 straight across row N2 (floorplan-trials, r35); in
# the middle, the column is beside both macros of every row (r47). The end
# channels are 52 um: with them and the pocket beside tag 1 blocked, the global
# route after the tree ended without overflow (r52); with 42 um it still
# overflowed at its 36th round of rip-up (r51).
set ::plan(west_channel) 52.0
set ::plan(column) 569.6
set ::plan(macro_gap_x) 4.8
set ::plan(macro_gap_y) 3.78
set ::plan(utilization) 0.53
set ::plan(margin_x) 10.08
set ::plan(margin_y) 11.34

# Keep-outs (um): every side of a macro, and more in front of its pin edge so
# that the router can leave the 346 Metal2 pins without detours.
set ::plan(halo) 5.0
set ::plan(pin_keepout) 12.0

# Share of the free height for each horizontal channel, north to south
# The spine takes the pipeline, store buffer, dirty bits and the compare of
# the four tag words, and faces tags 2 and 3 and way 1. The data channels
# face the other ways and, in the north, tags 0 and 1, and the north strip
# faces the table. The north data channel is the wider,
# since the nets to the table cross it too: with both at 98 um, its east mouth
# overflowed on Metal3 and Metal5 (r26). With the read-data capture registers
# beside their macros, the north channels at the column's east mouth held 431
# nets in about 480 tracks (110 um) and 157 in about 180 (42 um), and the
# global route after the tree overflowed by 583 there (r62). Taking 6% of the
# free height from the spine, which had no overflow, for the north data
# channel (140 um) and the north strip (53 um) left none and cut the placed
# wire from 4.50 m to 4.23 m (r64 and r66); 9% (r65) routed as well but
# missed setup on the global routes by 0.31 ns. The south strip is what
# remains below the last row.
set ::plan(channel_share) {north_strip 0.08 north_data 0.20 spine 0.54 south_data 0.14 south_strip 0.04}

# Rows from north to south: name, orientation, macros from west to east.
# R0 puts the pin edge south and MX north, so each pin edge faces a channel.
# Way 1 lies beside the spine and tags 0 and 1 beyond it, so that the band of
# rows north of the spine is crossed by one way's data and one tag pair's
# words, not by two ways' data: with the column in the middle, the placement
# had 6.50 m of wire against 6.84 m the other way round, and the tree reached
# the registers at 2.40 to 2.85 ns against 3.00 to 3.49 ns (r48 against r47).
set ::plan(rows) {
  north_strip {} {}
  N0 MX {*u_otc_w0* *u_otc_w1*}
  N1 R0 {*u_data_w0_lo* *u_data_w0_hi*}
  north_data {} {}
  N2 MX {*u_tag_w0* *u_tag_w1*}
  N3 R0 {*u_data_w1_lo* *u_data_w1_hi*}
  spine {} {}
  S3 MX {*u_tag_w2* *u_tag_w3*}
  S2 R0 {*u_data_w2_lo* *u_data_w2_hi*}
  south_data {} {}
  S1 MX {*u_data_w3_lo* *u_data_w3_hi*}
  south_strip {} {}
}

set ::plan(site_width) 0.48
set ::plan(row_height) 3.78

proc plan_snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macro instances whose name matches a pattern, exactly one each
proc plan_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro pattern $pattern matches [llength $found] instances, not one."
  }
  return [lindex $found 0]
}

# Row and channel boxes in um, {name {x1 y1 x2 y2}}, from the core box
proc plan_rows {core} {
  lassign $core core_x1 core_y1 core_x2 core_y2
  set macro_height 0.0
  set macro_rows 0
  set back_to_back 0
  set previous ""
  foreach {name orientation patterns} $::plan(rows) {
    if {[llength $patterns]} {
      set master [[plan_macro [lindex $patterns 0]] getMaster]
      set macro_height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      incr macro_rows
      if {$previous eq "macro"} {
        incr back_to_back
      }
      set previous macro
    } else {
      set previous channel
    }
  }
  set free [expr {$core_y2 - $core_y1 - $macro_rows * $macro_height - $back_to_back * $::plan(macro_gap_y)}]

  set boxes {}
  set top $core_y2
  set previous ""
  foreach {name orientation patterns} $::plan(rows) {
    if {[llength $patterns]} {
      if {$previous eq "macro"} {
        set top [expr {$top - $::plan(macro_gap_y)}]
      }
      set height $macro_height
      set previous macro
    } else {
      set height [expr {floor([dict get $::plan(channel_share) $name] * $free / $::plan(row_height)) * $::plan(row_height)}]
      set previous channel
    }
    if {$name eq "south_strip"} {
      set height [expr {$top - $core_y1}]
    }
    dict set boxes $name [list $core_x1 [expr {$top - $height}] $core_x2 $top]
    set top [expr {$top - $height}]
  }
  return $boxes
}

# Vertical channels {name {x1 x2}} in um: the west channel, the macro-free
# column and the east channel
proc plan_columns {core} {
  set core_x1 [lindex $core 0]
  set core_x2 [lindex $core 2]
  set first_macro [[plan_macro *u_data_w0_lo*] getMaster]
  set first_width [expr {[$first_macro getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set west_end [expr {$core_x1 + $::plan(west_channel)}]
  set column_start [expr {$west_end + $first_width}]
  set column_end [expr {$column_start + $::plan(column)}]
  set east_start [expr {$column_end + $first_width}]
  return [list west [list $core_x1 $west_end] column [list $column_start $column_end] \
    east [list $east_start $core_x2]]
}

# Core box in um
proc plan_core {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [$block getCoreArea]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
