# Floorplan plan of levin_l1d: rows of macros between horizontal channels,
# crossed by three vertical channels at the same x in every row.

# Channel widths and gaps (um)
# The west and central channels carry the lo and hi halves of the data buses
# between the spine and the data channels on Metal2 and Metal4, and the east
# channel the rest of the hi half. At r15 the global route overflowed mostly
# over the east tag macros, so the east channel takes 18 um from the west one,
# which keeps the 42 um that both supply straps need to reach its rails.
set ::plan(west_channel) 42.0
set ::plan(central_channel) 150.0
set ::plan(east_channel) 68.0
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
# The spine takes the pipeline, miss handling, store buffer and dirty bits,
# about nine tenths of the placed cell area; the data channels hold only the
# capture flops, write drivers and comparators of their two ways. At a share
# of 0.62 the spine overflowed into the south data channel and its logic
# crossed the south macro rows (1,310 nets at run r11, twice what the vertical
# channels carry), so the south strip keeps only a margin below the last row.
set ::plan(channel_share) {north_data 0.12 spine 0.72 south_data 0.12 south_strip 0.04}

# Rows from north to south: name, orientation, macros from west to east.
# R0 puts the pin edge south and MX north, so each pin edge faces a channel.
set ::plan(rows) {
  N1 R0 {*u_data_w0_lo* *u_data_w0_hi*}
  north_data {} {}
  N2 MX {*u_data_w1_lo* *u_data_w1_hi*}
  N3 R0 {*u_otc_w0* *u_tag_w0* *u_tag_w1*}
  spine {} {}
  S3 MX {*u_otc_w1* *u_tag_w2* *u_tag_w3*}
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
  foreach {name orientation patterns} $::plan(rows) {
    if {[llength $patterns]} {
      set master [[plan_macro [lindex $patterns 0]] getMaster]
      set macro_height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      incr macro_rows
    }
  }
  set back_to_back 2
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

# Vertical channels {name {x1 x2}} in um
proc plan_columns {core} {
  set core_x1 [lindex $core 0]
  set core_x2 [lindex $core 2]
  set first_macro [[plan_macro *u_data_w0_lo*] getMaster]
  set first_width [expr {[$first_macro getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set west_end [expr {$core_x1 + $::plan(west_channel)}]
  set central_start [expr {$west_end + $first_width}]
  set central_end [expr {$central_start + $::plan(central_channel)}]
  return [list west [list $core_x1 $west_end] central [list $central_start $central_end] \
    east [list [expr {$core_x2 - $::plan(east_channel)}] $core_x2]]
}

# Core box in um
proc plan_core {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [$block getCoreArea]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
