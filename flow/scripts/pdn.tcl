# Power grid: Metal1 rails, Metal5 straps east-west over the macros, TopMetal1
# straps north-south

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The SRAMs name their supplies VDD!, VDDARRAY! and VSS!, which the patterns
# above miss, so they are connected by name.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# No ring and no TopMetal2: the chip's TopMetal2 straps sit above the block and
# feed it at the supply pins on the north and south edges.
# Metal5 straps are kept to the macros. Beside a Metal5 strap in the cell
# rows, pdngen could not drop the rails' stacks to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each net every 37.8 um, so that both reach the rails of every channel that is
# at least 42 um wide, the east and west channels beside the macros included.
# The straps are 5 um wide, so that they cover 26.5% of TopMetal1 against the
# kit's global minimum of 25% (4 um gave 21%). While the via stacks were as
# wide as the strap, 5 um took 6% of the global router's Metal2 and Metal4
# capacity (r27); with the narrow stacks (below) the global route after the
# tree came out the same, layer for layer, as with 4 um (r66 against r64).
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 13.9 -pitch 37.8 -offset 4.0 \
  -extend_to_boundary
# Each rail's stack to TopMetal1 takes two cuts a layer. With a cut array as
# wide as the strap (ten cuts a layer, 3.98 um), the 15,000 stacks blocked
# Metal2 to Metal4 for 4 um under every strap, a fifth of the vertical room:
# at r58 the tiles under the straps held 9 of the 24 vertical tracks of an
# open tile, and the column overflowed across its width at the spine's edge. A
# stack carries the current of the cells within 19 um of one rail, a few
# microamperes, so two cuts a layer are far beyond its need. With two, the
# global router's Metal2 and Metal4 grew by 22% and the column at the spine's
# edge routed without overflow (r62); one cut would leave pads of 0.29 by 0.29
# um, under the kit's minimum metal area of 0.144 um2.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids
# Each macro takes two Metal5 pairs: VDD over the VDD! band on the pin side
# (y 0 to 38.8 um in R0) and over VDDARRAY! (45.5 to 118.8 um), with VSS! under
# both. MX mirrors the bands, so its pattern starts with VSS at the mirrored y.
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
define_pdn_grid -macro -name sram_r0 -cells $srams -orient {R0} -halo {5.0 5.0} \
  -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_r0 -layer Metal5 -width 4.0 -spacing 20.0 -pitch 62.0 -offset 16.0
add_pdn_connect -grid sram_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_r0 -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_mx -cells $srams -orient {MX} -halo {5.0 5.0} \
  -voltage_domains CORE -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid sram_mx -layer Metal5 -width 4.0 -spacing 20.0 -pitch 62.0 -offset 12.78
add_pdn_connect -grid sram_mx -layers {Metal4 Metal5}
add_pdn_connect -grid sram_mx -layers {Metal5 TopMetal1}
