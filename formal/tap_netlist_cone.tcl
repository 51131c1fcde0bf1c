# TAP cone of a gate-level netlist of levin_l1d, for formal/tap_netlist.sby

# Kit models
# Every cell is read as a black box first and then again with its Liberty
# function. The integrated clock gates have no function there and stay black
# boxes, as do the SRAM macros.
yosys read_liberty -lib $::env(TAP_STDCELL_LIB)
yosys read_liberty -ignore_miss_func $::env(TAP_STDCELL_LIB)
foreach library $::env(TAP_SRAM_LIBS) {
  yosys read_liberty -lib $library
}

yosys read_verilog $::env(TAP_NETLIST)
yosys hierarchy -check -top levin_l1d
yosys flatten -noscopeinfo
yosys cd levin_l1d

# Mission inputs
# test_mode and scan_en are held low as in the func, bist and tap modes, since
# the TAP is reset by TMS alone only in mission use. The TAP is
# not scanned, and when left free neither input reached the cone of r23's
# routed netlist or of the synthesized netlist of c290702.
yosys delete -port w:test_mode w:scan_en
yosys connect -set test_mode 1'b0
yosys connect -set scan_en 1'b0
yosys opt_expr
yosys opt_clean

# selection_size(selection): the number of objects selected
proc selection_size {selection} {
  set listing $::env(TAP_CONE).list
  yosys select -write $listing {*}$selection
  set handle [open $listing]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [list [llength $names] $names]
}

# Register outputs
# The Q net of each register bit the properties read becomes an output. Only
# the cell's Q pin is used, so buffers and names the flow gives to the net
# itself do not matter. A register must keep its RTL width, since the
# properties read the encoding of the RTL.
proc register_output {pattern port} {
  lassign [selection_size [list w:$pattern.Q]] count names
  if {$count != 1} {
    error "tap cone: $count flops match $pattern, expected exactly one"
  }
  set name [lindex [split [lindex $names 0] /] 1]
  yosys log "tap cone: $port is $name"
  yosys rename -output $name $port
}

proc register_outputs {register width port} {
  lassign [selection_size [list "w:$register?*\$*.Q"]] count
  if {$count != $width} {
    error "tap cone: $register has $count flops, expected $width (recoded by synthesis?)"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    register_output "$register?$bit?\$*" ${port}_$bit
  }
}

register_outputs u_tap.state 4 tap_state
register_outputs u_tap.instruction 4 tap_instruction
register_output {bist_start_request$*} tap_request

# Cut at the tck domain
# Every flop or latch not clocked from tck through combinational cells is
# removed, and its output becomes a free input that can change at any step.
# That covers whatever the clk domain and the macros do, so a proof on the
# cone holds for the whole block.
yosys select -set tck_tree w:tck %coe*
yosys select -set tck_flops @tck_tree {%co:+[C,E]} {t:$_DFF*} {t:$_DLATCH*} %u %i
yosys select -set cut_flops {t:$_DFF*} {t:$_DLATCH*} {t:$_SR_*} %u %u @tck_flops %d
set tck_count [lindex [selection_size @tck_flops] 0]
set cut_count [lindex [selection_size @cut_flops] 0]
yosys delete @cut_flops

# Black boxes (macros, clock gates)
yosys delete t:* {t:$*} %d

# Ports the properties use
yosys delete -port o:* o:tap_* %d
yosys delete -port i:* w:tck w:trst_n w:tms w:tdi %u %u %u %d
yosys opt_clean
yosys setundef -undriven -anyseq
yosys opt_clean

# Reset values
# The properties take a register at its trst_n value when all its flops read
# zero, so each named output must come straight from a flop that resets to 0.
# The flow inverts D and Q where the RTL resets a bit to 1.
yosys select -assert-count 9 o:tap_* %a %ci1 {t:$_DFF_PP0_} %i

lassign [selection_size {{t:$_DFF*} {t:$_DLATCH*} %u}] kept_count
lassign [selection_size {{t:$anyseq} %co w:* %i}] free_count free_nets
yosys log "tap cone: $kept_count of $tck_count tck flops kept, $cut_count other flops and latches cut"
yosys log "tap cone: $free_count nets free where the cut was made: [join $free_nets { }]"

yosys cd ..
yosys rename levin_l1d tap_netlist_cone
yosys check -assert
yosys stat
yosys write_rtlil $::env(TAP_CONE)
