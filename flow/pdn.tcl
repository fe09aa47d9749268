add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# bump straps
# Bumps sit on a 50 um grid from (25, 25) um off the die's south-west corner,
# VDD and VSS alternating along rows and columns. Each bump row and column gets
# two VDD and VSS strap pairs within the 16 um pad, so every bump lands on two
# straps of its own net. The pairs stand 3 um apart because the grid builder
# drops a strap that comes closer to another set of straps.
set bump_pitch 50.0
set bump_first 25.0
set bump_strap_width 2.0
set bump_strap_gap 1.0
set bump_strap_pairs 2
set pair_pitch 8.0
set pair_half [expr {($bump_strap_width + $bump_strap_gap) / 2.0}]
set bump_x_offset [expr {$bump_first - $pair_half - ([$core xMin] - [$die xMin]) / double($units)}]
set bump_y_offset [expr {$bump_first - $pair_half - ([$core yMin] - [$die yMin]) / double($units)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# An M7 pair every 5.4 um carries the data row's current between the M8 rows, which
# stand 50 um apart, and puts about three straps of each net over every data macro.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0

for {set pair 0} {$pair < $bump_strap_pairs} {incr pair} {
  set shift [expr {($pair - ($bump_strap_pairs - 1) / 2.0) * $pair_pitch}]
  add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_gap -pitch $bump_pitch -offset [expr {$bump_y_offset + $shift}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_gap -pitch $bump_pitch -offset [expr {$bump_x_offset + $shift}]
}

# In the tall slot the die reaches about 45 um beyond the last bump row, where M8 straps on the bump rows alone
# would leave the north macro row fed by M7 runs of up to 40 um. Strap pairs like those of a bump row cross that
# strip halfway to the die's edge, joined to every M9 column, so that no M7 run to an M8 strap is longer than
# about 22 um.
if {$::env(FLOORPLAN_SLOT) == "tall"} {
  set die_y1 [expr {[$die yMax] / double($units)}]
  set last_bump_row [expr {$bump_first + $bump_pitch * floor(($die_y1 - $bump_first) / $bump_pitch)}]
  set north_strap_y [expr {($last_bump_row + $die_y1) / 2.0}]
  for {set pair 0} {$pair < $bump_strap_pairs} {incr pair} {
    set shift [expr {($pair - ($bump_strap_pairs - 1) / 2.0) * $pair_pitch}]
    add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_gap -pitch $bump_pitch -number_of_straps 1 \
      -offset [expr {$bump_y_offset + $north_strap_y - $bump_first + $shift}]
  }
}

# vias above M6 at the pitches that keep the cut spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, from the macros' M4 supply stripes up to M6 and onto the M7 straps
# Their halo is half the rows' keep-out, so that the core straps still cross the rails next to each macro.
set halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

# The register files draw 3 mW on 8.4 by 28 um, six times the core's density, and
# over half of each lies outside the bump rows. They get M7 straps of their own at twice
# the core's density, which carry the current to the M8 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -pitch 2.7 -offset 1.4
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
